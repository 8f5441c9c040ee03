read_db $::env(SCAN_SIM_DB)
set block [ord::get_db_block]
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
    puts "breaking a copy of the stitched design with $::env(FAULT)"
    source $::env(FAULT)
}
write_verilog $::env(SCAN_SIM_NETLIST)
