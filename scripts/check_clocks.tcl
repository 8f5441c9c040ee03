source flow/session.tcl
set corner $::env(CORNER)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/final/$design.odb"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/clocks"}]
file mkdir $out

set failures 0
proc verdict {item ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item $::corner: $detail"
    if {!$ok} {
        incr ::failures
    }
}

# one corner, as in sign-off
read_db $database
set block [ord::get_db_block]
define_corners $corner
foreach file [concat [cell_libs $corner_lib($corner) $vts] $macro_libs] {
    read_liberty -corner $corner $file
}
if {[info exists ::env(FAULT)]} {
    puts "breaking a copy of the database with $::env(FAULT)"
    source $::env(FAULT)
}

# parasitics, extracted where the design is routed
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/$corner.spef
    read_spef -corner $corner $out/$corner.spef
    puts "parasitics extracted from $routed routed nets"
} else {
    set_parasitics_model
    estimate_parasitics -placement
    puts "parasitics estimated from placement, nothing is routed"
}

set ::clock_tree_built 1
read_constraints

source flow/crossing.tcl

set clocks {clk_core clk_fabric}
foreach clock $clocks {
    set registers($clock) [clock_registers $clock]
}

proc stats {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# insertion delay of each tree
foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    set on_port 0
    set late {}
    set unread {}
    set arrivals($clock) {}
    dict for {name pin} $registers($clock) {
        if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
            incr on_port
        }
        set time [arrival $pin]
        if {$time eq ""} {
            lappend unread $name
            continue
        }
        # A rising edge later than half the period has passed an inverting
        # tree or no tree at all, and either would be misread.
        if {$time > $period / 2.0} {
            lappend late $name
        }
        dict set arrivals($clock) $name $time
    }
    set count [dict size $registers($clock)]
    set item tree_$clock
    if {!$count} {
        verdict $item 0 "no register found on the clock"
    } elseif {![get_property [get_clocks $clock] is_propagated]} {
        verdict $item 0 "the clock is not propagated"
    } elseif {$on_port} {
        verdict $item 0 "$on_port of $count registers hang on the port's net, so no tree is built"
    } elseif {[llength $unread]} {
        verdict $item 0 "no arrival at [llength $unread] registers, for example [lrange $unread 0 2]"
    } elseif {[llength $late]} {
        verdict $item 0 "[llength $late] registers see the rising edge after half the period, for example [lrange $late 0 2]"
    } else {
        lassign [stats [dict values $arrivals($clock)]] mean low high
        set measured($clock) 1
        verdict $item 1 [format "insertion delay %.1f ps on average, spread %.1f ps (%.1f to %.1f) over %d registers" \
            $mean [expr {$high - $low}] $low $high $count]
    }
}

# registers at both ends of the paths between the two trees
lassign [crossing_registers $registers(clk_core) $registers(clk_fabric)] core_side fabric_side

set report [open $out/crossing_$corner.rpt w]
puts $report "clock\tarrival_ps\tdeviation_ps\tregister"
set means {}
foreach {clock side} [list clk_core $core_side clk_fabric $fabric_side] {
    set times {}
    foreach name $side {
        if {[dict exists $arrivals($clock) $name]} {
            lappend times [dict get $arrivals($clock) $name]
        }
    }
    if {![llength $side] || [llength $times] != [llength $side]} {
        lappend means ""
        continue
    }
    set mean [lindex [stats $times] 0]
    lappend means $mean
    foreach name $side time $times {
        puts $report [format "%s\t%.1f\t%+.1f\t%s" $clock $time [expr {$time - $mean}] $name]
    }
}
close $report

lassign $means core_mean fabric_mean
set crossing_limit_ps 30.0
if {![llength $core_side] || ![llength $fabric_side]} {
    verdict crossing 0 "found [llength $core_side] core and [llength $fabric_side] fabric registers on paths between the trees"
} elseif {![info exists measured(clk_core)] || ![info exists measured(clk_fabric)] || $core_mean eq "" || $fabric_mean eq ""} {
    verdict crossing 0 [format "not judged, the trees are not measured (clk_fabric %s ps at %d registers, clk_core %s ps at %d registers)" \
        [expr {$fabric_mean eq "" ? "no figure" : [format %.1f $fabric_mean]}] [llength $fabric_side] \
        [expr {$core_mean eq "" ? "no figure" : [format %.1f $core_mean]}] [llength $core_side]]
} else {
    set difference [expr {$fabric_mean - $core_mean}]
    verdict crossing [expr {abs($difference) <= $crossing_limit_ps}] [format \
        "clk_fabric %.1f ps at %d registers, clk_core %.1f ps at %d registers, difference %+.1f ps, limit %.0f ps" \
        $fabric_mean [llength $fabric_side] $core_mean [llength $core_side] $difference $crossing_limit_ps]
}

# slew on the clock paths
# The constraints hold every pin of the clock network, from each clock port
# through the tree's buffers, inverters and gates to the clock pins of the
# registers and SRAMs, to set_max_transition -clock_path at every corner.
# The timer checks no pin of an ideal clock and gives a propagated clock's
# pins the data-path limit, so the limit binds nowhere in the flow's own slew
# reports and repairs once the trees are built; this item reads each pin's
# slew.
set sdc [open constraints/$design.func.sdc]
set limit ""
foreach line [split [read $sdc] "\n"] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path\s} $line -> value]} {
        set limit $value
    }
}
close $sdc
# the nets of both trees as the flow reads them (flow/clock_nets.tcl), and
# every pin on them
source flow/clock_nets.tcl
proc clock_network_pins {} {
    set pins {}
    foreach net [clock_tree_nets] {
        foreach pin [get_pins -quiet -of_objects $net] {
            dict set pins [get_full_name $pin] $pin
        }
    }
    return $pins
}
if {$limit eq ""} {
    verdict clock_path_slew 0 "no set_max_transition -clock_path found in constraints/$design.func.sdc"
} else {
    set over {}
    set unread {}
    set worst 0.0
    set worst_pin ""
    set pins [clock_network_pins]
    dict for {name pin} $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            lappend unread $name
            continue
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew > $limit} {
            lappend over [list $slew $name]
        }
    }
    set report [open $out/clock_path_slew_$corner.rpt w]
    puts $report "slew_ps\tpin (over the limit of $limit ps)"
    foreach entry [lsort -real -decreasing -index 0 $over] {
        puts $report [format "%.1f\t%s" {*}$entry]
    }
    close $report
    if {[dict size $pins] < 2 || [llength $unread]} {
        verdict clock_path_slew 0 "[llength $unread] of [dict size $pins] clock network pins have no slew, for example [lrange $unread 0 2]"
    } else {
        set detail [format "worst %.1f ps at %s, limit %s ps; %d of %d clock network pins over" \
            $worst $worst_pin $limit [llength $over] [dict size $pins]]
        if {[llength $over]} {
            append detail " (list in $out/clock_path_slew_$corner.rpt)"
        }
        verdict clock_path_slew [expr {![llength $over]}] $detail
    }
}

if {$failures} {
    puts "$failures of the clock checks failed at the $corner corner"
    exit 1
}
