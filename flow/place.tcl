source flow/session.tcl
open_stage global_place
set block [ord::get_db_block]

# Design repair buffers in RVT and LVT. SLVT is kept for timing repair, and
# the floorplan check holds it to its share.
set slvt [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt
estimate_parasitics -placement

# scan_en is a constant in both modes, so repair would leave all its loads on
# the port. It is freed for the repair, which then buffers it.
unset_case_analysis [get_ports $scan_enable_port]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

# The lower density of the region kept for the late changes binds the
# global placer only. The detailed placer would take it for a hard blockage.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies -grid
check_constraints place
estimate_parasitics -placement
save_stage place
report_stage place
write_def build/place/$design.def
