source flow/session.tcl
set ::clock_tree_built 1
open_stage route
set block [ord::get_db_block]
set out build/final
file mkdir $out

# The flavor swaps of the repair and balance stages go onto the routed
# database itself, since their own databases were saved after extraction,
# which drops the router's patches.
apply_swaps build/repair/swaps.txt
apply_swaps build/balance/swaps.txt

# every free site filled, so that the wells and rails run unbroken
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies -grid

save_stage final
write_def $out/$design.def
write_verilog $out/$design.v
write_sdc $out/$design.func.sdc
