source flow/session.tcl
set ::clock_tree_built 1
open_stage route
set block [ord::get_db_block]
set out build/repair
file mkdir $out

proc report_slack {file} {
    report_worst_slack -max -digits 1 > $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -max -digits 1 >> $file
    report_tns -min -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 >> $file
    report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 1 >> $file
}

read_routed_parasitics $out/route.spef
report_slack $out/before.rpt

source flow/flavors.tcl

foreach inst [$block getInsts] {
    set before([$inst getName]) [[$inst getMaster] getName]
}

# slew first: the driver of each pin over its limit, a clock buffer too,
# takes the next faster flavor, whose stronger output sharpens the edge
tee -quiet -variable report {report_check_types -max_slew -violators}
set drivers {}
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $report] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
}
# and the driver of each clock net whose pins see more than clock_route_slew,
# since the timer does not hold a propagated clock to the constraints'
# clock-path limit (flow/clock_split.tcl)
source flow/clock_nets.tcl
set clock_drivers 0
foreach net [clock_tree_nets] {
    if {[clock_net_worst_slew $net] <= $clock_route_slew} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
        incr clock_drivers
    }
}
puts "$clock_drivers clock net drivers over $clock_route_slew ps at their pins"
foreach name [lsort -unique $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        continue
    }
    set old [flavor_of [[$inst getMaster] getName]]
    set next [lindex {R L SL} [expr {[lsearch {R L SL} $old] + 1}]]
    if {$old ne "" && $next ne ""} {
        swap_flavor $inst $next
    }
}

# then setup, to faster flavors, and hold, to slower ones
for {set round 0} {$round < 8 && [swap_round max {R L SL} $repair_setup_margin $repair_hold_margin]} {incr round} {}
for {set round 0} {$round < 8 && [swap_round min {SL L R} $repair_hold_margin $repair_setup_margin]} {incr round} {}

set swapped {}
foreach inst [$block getInsts] {
    if {$before([$inst getName]) ne [[$inst getMaster] getName]} {
        lappend swapped "[$inst getName] $before([$inst getName]) [[$inst getMaster] getName]"
    }
}
set channel [open $out/swaps.txt w]
puts $channel [join $swapped "\n"]
close $channel
puts "[llength $swapped] cells swapped to another flavor, none added or moved, no wire changed"

check_placement -verbose
global_connect
check_supplies
check_constraints repair
save_stage repair
report_stage repair
report_slack $out/after.rpt
report_worst_slack -min -digits 1 >> $out/summary.rpt
