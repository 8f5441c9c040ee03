source flow/session.tcl
set corner $::env(CORNER)
set out $::env(VIEWS_OUT)
read_db $::env(VIEWS_DATABASE)

# this corner alone
define_corners $corner
foreach file [concat [cell_libs $corner_lib($corner) $vts] $macro_libs] {
    read_liberty -corner $corner $file
}
read_spef -corner $corner $out/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

# The timer's default activity (0.1 at the inputs, propagated through the
# logic, clock nets at their clocks' rates) stands in for the workload, and
# the SRAMs have only their typical view, so the report gives the spread
# between the corners and the cells' leakage rather than a workload figure.
set_power_activity -input -activity 0.1
set channel [open $out/${design}_$corner.power.rpt w]
puts $channel "corner $corner, input activity 0.1 propagated, SRAMs on their typical view"
close $channel
report_power -corner $corner >> $out/${design}_$corner.power.rpt
