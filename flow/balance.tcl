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
# below the swapped buffer sees more than clock_balance_slew.
proc tree_arrivals {registers} {
    set times {}
    dict for {name pin} $registers {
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
        if {[regexp {^(BUF|ICG)} [get_property $below ref_name]]} {
            foreach leaf [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $below -filter "direction == output"]] -filter "direction == input"] {
                set worst [expr {max($worst, [get_property $leaf slew_max])}]
            }
        }
    }
    return $worst
}
proc driver_cell {pin} {
    if {$pin eq ""} {
        return ""
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
        return ""
    }
    return [get_cells -of_objects $driver]
}
# A clock gate's enable and test inputs have drivers of their own, so only
# its clock input leads up the tree.
proc clock_input {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {A CLK}} {
            return $pin
        }
    }
    return ""
}
set times [tree_arrivals $core]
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
    set feed [driver_cell [clock_input $driver]]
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
        set latest [tcl::mathfunc::max {*}[tree_arrivals $core]]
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

# Late port registers
# Sign-off holds every register on a port path within 5% of the clock period
# of the mean arrival over all registers of its clock, not only those at
# the ports. Run 29 routed the snoop address registers of an ordinary core
# leaf 60.2 ps after the mean at SS. A port register later than
# clock_port_margin takes a faster flavor on its leaf driver, then on the
# buffer that feeds it, each kept only where the register comes earlier, no
# port register is newly further from its mean than the margin, and no
# clock pin below the swapped cell sees more than clock_balance_slew.
set trees [dict create clk_core $core clk_fabric $fabric]

# registers captured from an input or launching to an output, as sign-off
# counts them
proc port_registers {registers} {
    set found {}
    foreach path [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 1000000] {
        set name [register_of [get_property $path endpoint]]
        if {[dict exists $registers $name]} {
            dict set found $name [dict get $registers $name]
        }
    }
    foreach start [get_fanin -to [all_outputs] -startpoints_only -flat] {
        set name [register_of $start]
        if {[dict exists $registers $name]} {
            dict set found $name [dict get $registers $name]
        }
    }
    return $found
}
set ports {}
dict for {clock registers} $trees {
    dict set ports $clock [port_registers $registers]
}

proc tree_mean {clock} {
    set times [tree_arrivals [dict get $::trees $clock]]
    return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}
proc port_margin {clock} {
    return [expr {$::clock_port_margin / 100.0 * [get_property [get_clocks $clock] period]}]
}

# port registers further from their clock's mean than the margin, with
# their offsets (ps)
proc port_offsets {} {
    set offsets {}
    foreach clock [dict keys $::trees] {
        set mean [tree_mean $clock]
        set margin [port_margin $clock]
        dict for {name pin} [dict get $::ports $clock] {
            set time [arrival $pin]
            if {$time ne "" && abs($time - $mean) > $margin} {
                dict set offsets $name [expr {$time - $mean}]
            }
        }
    }
    return $offsets
}

# Port registers that a swap took past the margin, or further past it. A
# register on another branch can move by a few hundredths of a ps with the
# load on a shared net, which is ignored.
proc newly_apart {before after} {
    set names {}
    dict for {name offset} $after {
        if {![dict exists $before $name] || abs($offset) > abs([dict get $before $name]) + 0.1} {
            lappend names $name
        }
    }
    return $names
}

# port skew and clock pin slew at SS
proc port_summary {} {
    dict for {clock registers} $::ports {
        set mean [tree_mean $clock]
        set worst 0.0
        set worst_name ""
        set outside 0
        dict for {name pin} $registers {
            set time [arrival $pin]
            if {$time eq ""} {
                continue
            }
            set offset [expr {abs($time - $mean)}]
            if {$offset > $worst} {
                set worst $offset
                set worst_name $name
            }
            if {$offset > [port_margin $clock]} {
                incr outside
            }
        }
        puts [format "%s: port skew %.1f ps at %s, mean %.1f ps, %d of %d port registers past %.1f ps" \
            $clock $worst $worst_name $mean $outside [dict size $registers] [port_margin $clock]]
    }
    set worst 0.0
    set worst_pin ""
    dict for {clock registers} $::trees {
        dict for {name pin} $registers {
            if {[get_property $pin slew_max] > $worst} {
                set worst [get_property $pin slew_max]
                set worst_pin [get_full_name $pin]
            }
        }
    }
    puts [format "worst register clock pin slew %.1f ps at SS, at %s" $worst $worst_pin]
}

proc faster_flavor {master} {
    return [lindex {R L SL} [expr {[lsearch {R L SL} [flavor_of $master]] + 1}]]
}

port_summary
set apart [port_offsets]
set late {}
dict for {name offset} $apart {
    if {$offset > 0} {
        lappend late $name
    }
}
puts [format "%d port registers more than the margin after their mean, %d before it" \
    [llength $late] [expr {[dict size $apart] - [llength $late]}]]
set refused {}
foreach name $late {
    set clock [expr {[dict exists $ports clk_core $name] ? "clk_core" : "clk_fabric"}]
    set pin [dict get $ports $clock $name]
    set driver [driver_cell $pin]
    set feed [driver_cell [clock_input $driver]]
    foreach cell [list $driver $feed] {
        if {$cell eq "" || [arrival $pin] <= [tree_mean $clock] + [port_margin $clock]} {
            break
        }
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        set next [faster_flavor $master]
        if {$next eq "" || ![regexp {^(BUF|ICG)} $master] || [dict exists $refused [$inst getName]]} {
            continue
        }
        set time [arrival $pin]
        set before [port_offsets]
        regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_$next faster
        $inst swapMaster [[ord::get_db] findMaster $faster]
        set earlier [arrival $pin]
        set after [port_offsets]
        set moved [newly_apart $before $after]
        set slew [sink_slew $cell]
        if {$earlier < $time && ![llength $moved] && $slew <= $clock_balance_slew} {
            puts [format "%s %s -> %s: %s from %.1f to %.1f ps, sinks at %.1f ps of slew" [$inst getName] $master $faster \
                [get_full_name $pin] $time $earlier $slew]
            lappend swaps "[$inst getName] $master $faster"
        } else {
            puts [format "%s %s -> %s not kept: %s from %.1f to %.1f ps, %d port registers newly past the margin (%s), sinks at %.1f ps of slew" \
                [$inst getName] $master $faster [get_full_name $pin] $time $earlier [llength $moved] [lrange $moved 0 2] $slew]
            $inst swapMaster [[ord::get_db] findMaster $master]
            dict set refused [$inst getName] 1
        }
    }
    puts [format "%s at %.1f ps, %+.1f ps from the mean" [get_full_name $pin] [arrival $pin] [expr {[arrival $pin] - [tree_mean $clock]}]]
}

# Clock pin slew
# Sign-off holds register clock pins to 60 ps of slew at TT. Run 29 routed
# u_resolver.exit_q[64]_reg at 71.6 ps, on a BUFx8 leaf of 24 sinks spread
# over 42.5 by 20.2 um. The driver of a clock pin over clock_balance_slew at
# SS takes a faster flavor, kept only where its sinks fall within the limit
# and no port register is newly further from its mean than
# clock_port_margin. A larger buffer or a smaller leaf needs placement and
# routing, which this stage does not run, so a pin that a flavor cannot
# mend is only reported.
set slow 0
set pins 0
set drivers {}
set over {}
dict for {clock registers} $trees {
    dict for {name pin} $registers {
        incr pins
        if {[get_property $pin slew_max] > $clock_balance_slew} {
            incr slow
            set cell [driver_cell $pin]
            dict set drivers [get_full_name $cell] $cell
            dict incr over [get_full_name $cell]
        }
    }
}
puts [format "%d of %d register clock pins over %.1f ps of slew at SS" $slow $pins $clock_balance_slew]
dict for {driver cell} $drivers {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    set next [faster_flavor $master]
    set worst [sink_slew $cell]
    if {![regexp {^(BUF|ICG)} $master] || $next eq ""} {
        puts [format "%s (%s) drives %d clock pins over the limit, up to %.1f ps at SS, and has no faster flavor: not mended, it needs a larger driver or a smaller leaf" \
            $driver $master [dict get $over $driver] $worst]
        continue
    }
    set before [port_offsets]
    regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_$next faster
    $inst swapMaster [[ord::get_db] findMaster $faster]
    set slew [sink_slew $cell]
    set moved [newly_apart $before [port_offsets]]
    if {$slew <= $clock_balance_slew && ![llength $moved]} {
        puts [format "%s %s -> %s: sinks at %.1f ps of slew, from %.1f ps" [$inst getName] $master $faster $slew $worst]
        lappend swaps "[$inst getName] $master $faster"
    } else {
        puts [format "%s %s -> %s not kept: sinks at %.1f ps of slew, from %.1f ps, %d port registers newly past the margin (%s)" \
            [$inst getName] $master $faster $slew $worst [llength $moved] [lrange $moved 0 2]]
        $inst swapMaster [[ord::get_db] findMaster $master]
        puts [format "%s (%s) drives %d clock pins over the limit, up to %.1f ps at SS: not mended by a flavor swap, it needs a larger driver or a smaller leaf" \
            $driver $master [dict get $over $driver] $worst]
    }
}

port_summary
puts [format "clk_fabric - clk_core at the crossing registers: %+.1f ps" [difference]]
puts "[llength $swaps] flavor swaps in all"

set channel [open $out/swaps.txt w]
puts $channel [join $swaps "\n"]
close $channel
save_stage balance
