source flow/views_corner.tcl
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
