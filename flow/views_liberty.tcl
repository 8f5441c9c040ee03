source flow/views_corner.tcl

# write_timing_model would count the SDC's driving cells into every arc, the
# clock ports' too. The functional constraints are therefore read with
# set_driving_cell ignored, and the chip adds its own drivers.
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
try {
    read_sdc constraints/$design.func.sdc
} finally {
    rename ::set_driving_cell {}
    rename ::views_set_driving_cell ::set_driving_cell
}
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
