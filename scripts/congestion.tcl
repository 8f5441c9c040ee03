source flow/session.tcl
set ::clock_tree_built 1
read_db build/global_route/$design.odb

# The heat map exists only in a session that routed, so the global route is
# run again here as the stage ran it.
set_routing_layers -signal [join $signal_route_layers -] -clock [join $clock_route_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
set map build/global_route/congestion.csv
gui::dump_heatmap Routing $map

# The inside corner is the band of 40 um around the corner of the L, below
# the ITLB quarter, where the hit and fill buses cross.
set corner [list [expr {$west_leg_width - 20}] [expr {$lower_leg_height - 20}] \
    [expr {$west_leg_width + 20}] $lower_leg_height]
set regions [list "inside corner" $corner \
    "lower leg" [list 0 0 $die_width $lower_leg_height] \
    "west leg above it" [list 0 $lower_leg_height $west_leg_width $die_height]]
set channel [open $map]
gets $channel
set lines [split [string trim [read $channel]] "\n"]
close $channel
if {![llength $lines]} {
    error "the congestion map is empty"
}
foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    set values {}
    foreach line $lines {
        lassign [split $line ,] left bottom right top value
        if {$left >= $x0 && $right <= $x1 && $bottom >= $y0 && $top <= $y1} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        error "no gcell of the congestion map lies in the $name"
    }
    set values [lsort -real $values]
    set count [llength $values]
    puts [format "%s: %d gcells, mean %.1f%%, 90th percentile %.1f%%, most %.1f%%" $name $count \
        [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $values [expr {int(0.9 * $count)}]] [lindex $values end]]
}
exit
