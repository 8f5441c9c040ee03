# clock-path slew
# The constraints hold every pin of the clock network to
# set_max_transition -clock_path, buffer inputs as well as clock pins. The
# timer does not apply that limit to a propagated clock, so neither the tree
# builder nor repair_design sees it, and the tree builder's last-level nets
# can span 80 to 100 um with 18 leaf buffers on one driver.
#
# Each net of the trees whose worst pin sees more than clock_split_slew at
# SS on placement parasitics, or clock_leaf_slew where it reaches register
# clock pins, is mended, one step a round:
# - a buffer whose own output edge is 60% or more of that slew, or whose
#   input comes from a clock gate or a port, takes the next larger size;
# - otherwise, where a buffer drives the net from a buffer above, it is
#   cloned: the net's pins fall into two groups by place, and each group
#   gets one of the two buffers at its centre, both fed from the first one's
#   input net, so that no level is added and the arrivals below stay close;
# - a net with a single pin, whose driver is as large as it goes, gets a
#   buffer midway.
# The round repeats until no net is over or clock_split_rounds have passed;
# the nets above the clones are judged again in the next round.
#
# Needs: $block, the slow corner loaded and propagated clocks.

source flow/clock_nets.tcl

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# two groups of iterms by place (k-means, seeded with the two pins furthest
# apart, so the result does not depend on the order of the pins)
proc split_by_place {iterms} {
    set points {}
    foreach iterm $iterms {
        lappend points [iterm_xy $iterm]
    }
    set count [llength $points]
    set best -1
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] xi yi
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $points $j] xj yj
            set distance [expr {abs($xi - $xj) + abs($yi - $yj)}]
            if {$distance > $best} {
                set best $distance
                set seeds [list [lindex $points $i] [lindex $points $j]]
            }
        }
    }
    set centres $seeds
    for {set pass 0} {$pass < 20} {incr pass} {
        set groups {{} {}}
        set sums {{0 0 0} {0 0 0}}
        set index -1
        foreach point $points {
            incr index
            lassign $point x y
            set nearest 0
            set nearest_distance ""
            foreach centre $centres side {0 1} {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$nearest_distance eq "" || $distance < $nearest_distance} {
                    set nearest $side
                    set nearest_distance $distance
                }
            }
            lset groups $nearest [concat [lindex $groups $nearest] $index]
            lassign [lindex $sums $nearest] sx sy n
            lset sums $nearest [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        set moved {}
        foreach sum $sums centre $centres {
            lassign $sum sx sy n
            lappend moved [expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $centre}]
        }
        if {$moved eq $centres} {
            break
        }
        set centres $moved
    }
    set result {}
    foreach group $groups centre $centres {
        set members {}
        foreach index $group {
            lappend members [lindex $iterms $index]
        }
        lappend result [list $members [lmap value $centre {expr {round($value)}}]]
    }
    return $result
}

# The buffer sizes that a driver may step up through, smallest first.
set clock_split_sizes {BUFx4 BUFx8 BUFx12f BUFx16f BUFx24}

proc driver_of {net} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return ""
    }
    return $drivers
}

set clock_split_count 0
proc split_clock_net {net worst} {
    global block clock_split_count clock_split_buffer clock_split_sizes
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend loads [sta::sta_to_db_pin $pin]
    }
    set driver_pin [driver_of $net]
    set driver ""
    set driver_slew 0.0
    set parent_is_buffer 0
    if {$driver_pin ne ""} {
        set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
        set driver_slew [get_property $driver_pin slew_max]
        set input [get_pins -quiet -of_objects [get_cells -of_objects $driver_pin] -filter "direction == input"]
        if {[llength $input] == 1} {
            set parent [driver_of [get_nets -of_objects $input]]
            set parent_is_buffer [expr {$parent ne "" && [regexp {^BUF} [get_property [get_cells -of_objects $parent] ref_name]]}]
        }
    }
    set db_net [sta::sta_to_db_net $net]
    set driver_master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]

    # A driver whose own edge is most of the slew, or one fed by a clock gate
    # or a port, which a clone would load, takes the next larger size.
    if {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} $driver_master -> size flavor]} {
        set step [lsearch $clock_split_sizes $size]
        if {$step >= 0 && $step + 1 < [llength $clock_split_sizes]
            && ($driver_slew >= 0.6 * $worst || !$parent_is_buffer || [llength $loads] < 2)} {
            set larger "[lindex $clock_split_sizes [expr {$step + 1}]]_ASAP7_75t_$flavor"
            $driver swapMaster [[ord::get_db] findMaster $larger]
            puts [format "%s: %.1f ps over %d pins, %.1f ps at its driver; %s %s -> %s" [$db_net getName] $worst \
                [llength $loads] $driver_slew [$driver getName] $driver_master $larger]
            return 1
        }
    }

    incr clock_split_count
    if {$driver ne "" && [llength $loads] >= 2 && $parent_is_buffer && [regexp {^BUF} $driver_master]} {
        lassign [split_by_place $loads] kept moved
        lassign $kept kept_loads kept_centre
        lassign $moved moved_loads moved_centre
        if {![llength $kept_loads] || ![llength $moved_loads]} {
            puts [format "%s: %.1f ps, its pins stand in one place and are not split" [$db_net getName] $worst]
            return 0
        }
        set clone [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$clock_split_count]
        [$clone findITerm A] connect [[$driver findITerm A] getNet]
        set clone_net [odb::dbNet_create $block clknet_split_$clock_split_count]
        $clone_net setSigType CLOCK
        [$clone findITerm Y] connect $clone_net
        foreach iterm $moved_loads {
            $iterm disconnect
            $iterm connect $clone_net
        }
        $driver setLocation {*}$kept_centre
        $clone setLocation {*}$moved_centre
        $clone setPlacementStatus PLACED
        puts [format "%s: %.1f ps over %d pins, %.1f ps at its driver; %s (%s) keeps %d, its clone %s takes %d" \
            [$db_net getName] $worst [llength $loads] $driver_slew [$driver getName] $driver_master \
            [llength $kept_loads] [$clone getName] [llength $moved_loads]]
    } elseif {[llength $loads] == 1} {
        # a buffer midway between the driver and the pin
        lassign [iterm_xy [lindex $loads 0]] x y
        if {$driver ne ""} {
            lassign [$driver getLocation] driver_x driver_y
        } else {
            set box [[lindex [[lindex [$db_net getBTerms] 0] getBPins] 0] getBBox]
            set driver_x [$box xCenter]
            set driver_y [$box yCenter]
        }
        set master [[ord::get_db] findMaster $clock_split_buffer]
        set buffer [odb::dbInst_create $block $master clkbuf_split_$clock_split_count]
        [$buffer findITerm A] connect $db_net
        set buffer_net [odb::dbNet_create $block clknet_split_$clock_split_count]
        $buffer_net setSigType CLOCK
        [$buffer findITerm Y] connect $buffer_net
        set iterm [lindex $loads 0]
        $iterm disconnect
        $iterm connect $buffer_net
        $buffer setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
        $buffer setPlacementStatus PLACED
        puts [format "%s: %.1f ps at its one pin, %.1f ps at its driver; %s (%s) midway drives it" [$db_net getName] \
            $worst $driver_slew [$buffer getName] $clock_split_buffer]
    } else {
        puts [format "%s: %.1f ps over %d pins, driven by %s, is left" [$db_net getName] $worst [llength $loads] \
            [expr {$driver eq "" ? "a port" : $driver_master}]]
        return 0
    }
    return 1
}

# A net that reaches register or SRAM clock pins is held to clock_leaf_slew,
# since those pins are held to 60 ps at TT as well; the other nets of the
# trees to clock_split_slew.
proc clock_net_slew_limit {net} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
            return $::clock_leaf_slew
        }
    }
    return $::clock_split_slew
}

set clock_split_done 0
# The timer does not recompute delays after connections are changed through
# the database (the SRAM clock buffers and trunk moves above, and each
# round's clones): without a full update, moved pins kept their old slews
# and a clone's output read 0 ps.
for {set round 1} {$round <= $clock_split_rounds} {incr round} {
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    set over {}
    foreach net [clock_tree_nets] {
        set worst [clock_net_worst_slew $net]
        if {$worst > [clock_net_slew_limit $net]} {
            lappend over [list $net $worst]
        }
    }
    puts "clock split round $round: [llength $over] nets over their limit at SS"
    if {![llength $over]} {
        break
    }
    set split 0
    foreach entry $over {
        incr split [split_clock_net {*}$entry]
    }
    incr clock_split_done $split
    if {!$split} {
        break
    }
    detailed_placement
}
estimate_parasitics -placement
sta::find_timing_cmd 1
set clock_split_left {}
foreach net [clock_tree_nets] {
    set worst [clock_net_worst_slew $net]
    if {$worst > [clock_net_slew_limit $net]} {
        lappend clock_split_left [format "%s %.1f ps" [get_full_name $net] $worst]
    }
}
puts "$clock_split_done clock net mends; [llength $clock_split_left] nets still over their limit at SS: [join $clock_split_left {, }]"
