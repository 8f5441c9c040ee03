source flow/session.tcl
set corner $::env(CORNER)
set out $::env(VIEWS_OUT)
read_db $::env(VIEWS_DATABASE)

# this corner alone
# With several corners loaded, write_timing_model can give one corner's model
# the clock-to-output delays of another.
define_corners $corner
foreach file [concat [cell_libs $corner_lib($corner) $vts] $macro_libs] {
    read_liberty -corner $corner $file
}
read_spef -corner $corner $out/${design}_$corner.spef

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
