source flow/session.tcl
set ::clock_tree_built 1
# The routed database with the repair stage's swaps, timed at the slow corner
# alone, as make check-clocks and sign-off time a corner.
read_db build/route/$design.odb
set block [ord::get_db_block]
set out build/balance
file mkdir $out
apply_swaps build/repair/swaps.txt
define_corners slow
foreach file [concat [cell_libs $corner_lib(slow) $vts] $macro_libs] {
    read_liberty -corner slow $file
}
read_spef -corner slow build/repair/route.spef
read_constraints
source flow/crossing.tcl

# Clock balance at the crossing registers
# The tree stage delays clk_fabric to the core tree's mean arrival on
# placement parasitics. Routed, the registers that cross between the clocks
# can stand further apart than the plan's 30 ps (run 09: -31.6 ps). Buffers
# of the fabric tree then take a slower flavor (a faster one if the fabric
# is late), which keeps every wire, one at a time from the root, each kept
# only where it brings the two means closer, until they are within
# clock_balance_target.
set core [clock_registers clk_core]
set fabric [clock_registers clk_fabric]
lassign [crossing_registers $core $fabric] core_side fabric_side
if {![llength $core_side] || ![llength $fabric_side]} {
    error "no registers found on paths between the clock trees"
}
proc side_mean {registers side} {
    set total 0.0
    foreach name $side {
        set time [arrival [dict get $registers $name]]
        if {$time eq ""} {
            error "no clock arrival at $name"
        }
        set total [expr {$total + $time}]
    }
    return [expr {$total / [llength $side]}]
}
proc difference {} {
    expr {[side_mean $::fabric $::fabric_side] - [side_mean $::core $::core_side]}
}

# the fabric tree's buffers, root first
set tree {}
set nets [list [[$block findBTerm clk_fabric] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend tree $inst
                lappend next [[$inst findITerm Y] getNet]
            }
        }
    }
    set nets $next
}

proc flavor_of {master} {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
        return ""
    }
    return $flavor
}

set start [difference]
set now $start
set swaps {}
puts [format "clk_fabric - clk_core at %d and %d crossing registers: %+.1f ps, %d fabric tree buffers" \
    [llength $fabric_side] [llength $core_side] $start [llength $tree]]
foreach step {1 2} {
    foreach inst $tree {
        if {abs($now) <= $clock_balance_target} {
            break
        }
        set master [[$inst getMaster] getName]
        set order [expr {$now < 0 ? {SL L R} : {R L SL}}]
        set next [lindex $order [expr {[lsearch $order [flavor_of $master]] + 1}]]
        if {$next eq ""} {
            continue
        }
        regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_$next name
        $inst swapMaster [[ord::get_db] findMaster $name]
        set trial [difference]
        if {abs($trial) < abs($now)} {
            puts [format "%s %s -> %s: %+.1f ps" [$inst getName] $master $name $trial]
            lappend swaps "[$inst getName] $master $name"
            set now $trial
        } else {
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
    }
}
puts [format "clk_fabric - clk_core: %+.1f ps before, %+.1f ps after %d swaps" $start $now [llength $swaps]]

# Early registers
# A register that the tree hangs on a buffer above the leaves (run 09:
# u_line_queue.g_slot[1].page_cross_reg, 57.9 ps before the core tree's
# mean at SS, against the 55.5 ps allowed to port registers) is delayed by
# a slower flavor on the buffer that feeds its driver, then on its driver,
# each kept only where the register comes later, no register of the core
# tree passes the mean by more than clock_early_limit, and no clock pin
# below the swapped buffer sees more than clock_leaf_slew.
proc core_arrivals {} {
    set times {}
    dict for {name pin} $::core {
        set time [arrival $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    return $times
}
proc sink_slew {cell} {
    set worst 0.0
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach sink [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $sink slew_max])}]
        set below [get_cells -of_objects $sink]
        if {[regexp {^BUF} [get_property $below ref_name]]} {
            foreach leaf [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $below -filter "direction == output"]] -filter "direction == input"] {
                set worst [expr {max($worst, [get_property $leaf slew_max])}]
            }
        }
    }
    return $worst
}
proc driver_cell {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
        return ""
    }
    return [get_cells -of_objects $driver]
}
set times [core_arrivals]
set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
set early {}
dict for {name pin} $core {
    set time [arrival $pin]
    if {$time ne "" && $time < $mean - $clock_early_limit} {
        lappend early $pin
    }
}
puts [format "core tree mean %.1f ps at SS, %d registers more than %.1f ps before it" $mean [llength $early] $clock_early_limit]
foreach pin $early {
    set driver [driver_cell $pin]
    set feed [driver_cell [get_pins -of_objects $driver -filter "direction == input"]]
    set candidates [list $driver]
    if {$feed ne ""} {
        set candidates [list $feed $driver]
    }
    foreach cell $candidates {
        set inst [sta::sta_to_db_inst $cell]
        set time [arrival $pin]
        if {$time >= $mean - $clock_early_limit} {
            break
        }
        set master [[$inst getMaster] getName]
        set next [lindex {SL L R} [expr {[lsearch {SL L R} [flavor_of $master]] + 1}]]
        if {$next eq "" || ![regexp {^BUF} $master]} {
            continue
        }
        regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_$next name
        $inst swapMaster [[ord::get_db] findMaster $name]
        set later [arrival $pin]
        set latest [tcl::mathfunc::max {*}[core_arrivals]]
        set slew [sink_slew $cell]
        if {$later > $time && $latest <= $mean + $clock_early_limit && $slew <= $clock_balance_slew} {
            puts [format "%s %s -> %s: %s at %.1f ps, sinks at %.1f ps of slew" [$inst getName] $master $name \
                [get_full_name $pin] $later $slew]
            lappend swaps "[$inst getName] $master $name"
        } else {
            puts [format "%s %s -> %s not kept: %s at %.1f ps, latest register %.1f ps, sinks at %.1f ps of slew" \
                [$inst getName] $master $name [get_full_name $pin] $later $latest $slew]
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
    }
    puts [format "%s at %.1f ps, %.1f ps before the mean" [get_full_name $pin] [arrival $pin] [expr {$mean - [arrival $pin]}]]
}

set channel [open $out/swaps.txt w]
puts $channel [join $swaps "\n"]
close $channel
save_stage balance
