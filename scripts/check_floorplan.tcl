source flow/settings.tcl

# A miss that signoff/pending lists under floorplan_ITEM is reported as open
# and does not fail the check; every other miss does.
set pending {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(floorplan_\S+)} $line -> key]} {
            lappend pending $key
        }
    }
    close $channel
}

set failures 0
proc verdict {item ok detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } elseif {"floorplan_$item" in $::pending} {
        puts "OPEN $item: $detail (listed in signoff/pending)"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# The placed database by default; LAYOUT_DB names a later one, such as the
# final database, on which the chains and the routed wires are judged too.
set layout_db build/place/$design.odb
if {[info exists ::env(LAYOUT_DB)]} {
    set layout_db $::env(LAYOUT_DB)
}
read_db $layout_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The chains are stitched in a stage of their own after placement, so the
# scan targets are judged there once it has run.
set scan_block $block
set scan_source [file dirname $layout_db]
if {![info exists ::env(LAYOUT_DB)] && [file exists build/chains/$design.odb]} {
    set stitched [odb::dbDatabase_create]
    odb::read_db $stitched build/chains/$design.odb
    set scan_block [[$stitched getChip] getBlock]
    set scan_source build/chains
}
if {[info exists ::env(FAULT)]} {
    puts "breaking a copy of the placed design with $::env(FAULT)"
    source $::env(FAULT)
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set itlb [lmap value [list $west_leg_width $lower_leg_height $die_width $die_height] {expr {round($value * $dbu)}}]
proc in_itlb {box} {
    lassign $::itlb x0 y0 x1 y1
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}
proc physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]}]
}

# starting utilization, on the netlist that enters placement
set entering [odb::dbDatabase_create]
odb::read_db $entering build/scan/$design.odb
set cell_area 0.0
set macro_area 0.0
foreach inst [[[$entering getChip] getBlock] getInsts] {
    set box [$inst getBBox]
    set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set l_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - ($core_right - $west_leg_width) * ($core_top - $lower_leg_height)}]
set utilization [expr {100 * ($cell_area + $macro_area) / $l_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% of the L core (%.0f um2 of cells and taps, %.0f um2 of SRAMs, %.0f um2), target %.1f +- %.1f" \
        $utilization $cell_area $macro_area $l_area $target_utilization $utilization_tolerance]

# ITLB quarter
set inside {}
foreach inst [$block getInsts] {
    if {[in_itlb [$inst getBBox]]} {
        lappend inside [$inst getName]
    }
}
verdict itlb_cells [expr {![llength $inside]}] "[llength $inside] instances in the ITLB quarter [lrange $inside 0 4]"

# Signal wires are decoded point by point, so that a route through the
# quarter or above the top signal layer is found once the design is routed.
set signal_top [lindex $signal_layers end]
set top_level [[$tech findLayer $signal_top] getRoutingLevel]
set wires 0
set high {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[in_itlb $box]} {
                    incr wires
                }
            }
        }
        continue
    }
    if {[$net getWire] eq "NULL"} {
        continue
    }
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            lassign $itlb x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                incr wires
            }
        }
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level && [lindex $high end] ne [$net getName]} {
            lappend high [$net getName]
        }
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[in_itlb $box]} {
                incr wires
            }
        }
    }
}
verdict itlb_wires [expr {!$wires}] "$wires supply shapes, signal wire points or pins over the ITLB quarter"

set layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [lindex $itlb 0] && [$box yMin] <= [lindex $itlb 1] && [$box xMax] >= [lindex $itlb 2] && [$box yMax] >= [lindex $itlb 3]} {
        lappend layers [[$box getTechLayer] getName]
    }
}
set missing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $layers} {
        lappend missing [$layer getName]
    }
}
verdict itlb_obstructions [expr {![llength $missing]}] "routing obstructions over the quarter on [lsort -unique $layers], missing [join $missing]"

# pins
set ports [lsort -dictionary [lmap term [$block getBTerms] {
    expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
}]]
set misplaced {}
set grouped {}
foreach group $pin_groups {
    lassign $group edge part patterns
    foreach pattern $patterns {
        foreach name [lsearch -all -inline -glob $ports $pattern] {
            lappend grouped $name
            set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            switch -- $edge,$part {
                west,lower { set ok [expr {[$box xMin] == 0 && $y < $lower_leg_height}] }
                east,lower { set ok [expr {[$box xMax] == round($die_width * $dbu) && $y < $lower_leg_height}] }
                south,west { set ok [expr {[$box yMin] == 0 && $x < $west_leg_width}] }
                south,middle { set ok [expr {[$box yMin] == 0 && abs($x - $die_width / 2) < 5}] }
                north,west { set ok [expr {[$box yMax] == round($die_height * $dbu) && $x < $west_leg_width}] }
                default { set ok 0 }
            }
            set layer [[[lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0] getTechLayer] getName]
            if {!$ok || $layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
                lappend misplaced "$name ([format %.2f $x], [format %.2f $y]) $layer"
            }
        }
    }
}
set ungrouped [lmap name $ports {expr {$name in $grouped ? [continue] : $name}}]
verdict pin_sides [expr {![llength $misplaced] && ![llength $ungrouped]}] \
    "[llength $grouped] pins checked, [llength $misplaced] off their planned side [lrange $misplaced 0 3], [llength $ungrouped] in no group"

# The committed pin order is what integration builds to, so every pin must
# stand where it says.
set order_file doc/argus_pdc.pin_order.txt
set channel [open $order_file]
set rows [lsearch -all -inline -not -glob [split [string trim [read $channel]] "\n"] "#*"]
close $channel
set differ {}
set listed {}
foreach row [lrange $rows 1 end] {
    lassign [split $row "\t"] edge index layer x y name
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        lappend differ "$name not in the database"
        continue
    }
    lappend listed $name
    set pin [lindex [$term getBPins] 0]
    set box [$pin getBBox]
    set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set pin_layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    if {$pin_layer ne $layer || abs($pin_x - $x) > 0.001 || abs($pin_y - $y) > 0.001} {
        lappend differ [format "%s on %s at %.3f %.3f" $name $pin_layer $pin_x $pin_y]
    }
}
set unlisted [lmap name $ports {expr {$name in $listed ? [continue] : $name}}]
verdict pin_order [expr {![llength $differ] && ![llength $unlisted] && [llength $listed]}] \
    "[llength $listed] pins in $order_file, [llength $differ] elsewhere [lrange $differ 0 2], [llength $unlisted] missing [lrange $unlisted 0 3]"

# SRAM row
proc way_of {inst} {
    set wrapper [join [lrange [split [$inst getName] .] 0 end-1] .]
    if {![regexp {(\d+)\D*$} $wrapper -> way]} {
        return -1
    }
    return [expr {$way}]
}
set planned {}
foreach column $macro_row {
    lassign $column kind ways orient
    if {$kind ne "channel"} {
        foreach way $ways {
            lappend planned [list $kind $way $orient]
        }
    }
}
set problems {}
set previous_x -1
set row_top 0
set row_left $die_width
foreach entry $planned {
    lassign $entry kind way orient
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $kind && [way_of $inst] == $way} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        lappend problems "[llength $found] instances of $kind for way $way"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
        lappend problems "[$inst getName] is [$inst getOrient], planned $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < $previous_x} {
        lappend problems "[$inst getName] is out of the planned west-to-east order"
    }
    set previous_x [$box xMin]
    if {[microns [$box yMax]] > $core_top - $macro_band_north + 0.1} {
        lappend problems "[$inst getName] leaves less than $macro_band_north um below the north edge"
    }
    set row_top [expr {max($row_top, [microns [$box yMax]])}]
    set row_left [expr {min($row_left, [microns [$box xMin]])}]
}
if {$row_top < $core_top - $macro_band_north - 0.1} {
    lappend problems "the row ends [format %.2f [expr {$core_top - $row_top}]] um below the north edge"
}
if {abs($row_left - $core_left) > 0.01} {
    lappend problems "the row starts at x [format %.3f $row_left], not at the west edge"
}
verdict macros [expr {![llength $problems]}] "[llength $planned] SRAMs by master and way: [expr {[llength $problems] ? [join $problems {; }] : {orientations, order and row as planned}}]"

# routing layers
set ok [expr {$top_level <= [[$tech findLayer M7] getRoutingLevel] && $power_layers eq {M8 M9}}]
verdict routing_settings $ok "signals on [join $signal_layers -], power mesh on [join $power_layers { and }]"

set straps {}
foreach net [list $supply_power $supply_ground] {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            set length [microns [expr {max([$box getDX], [$box getDY])}]]
            if {$layer ni {M1 M2 M8 M9} && $length > 2.0} {
                lappend straps "$layer [format %.1f $length] um"
            }
        }
    }
}
verdict grid_layers [expr {![llength $straps]}] "[llength $straps] supply straps on M3 to M7 [lrange $straps 0 3]"

verdict signal_layers [expr {![llength $high]}] "$routed routed signal nets, [llength $high] above $signal_top [lrange $high 0 3]"

# scan
# A pin's source is the port or instance pin that drives it, looked for
# through buffers, inverters and clock gates, so that repair buffers between
# them do not matter.
proc source_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [$term getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]/[[$driver getMTerm] getName]
        }
    }
    return ""
}

# The next flip-flop of a chain is the one whose SI the net reaches through
# buffers and inverters. A QN can drive functional repair buffers besides
# the hold buffers of its scan hop, so every branch is followed.
proc next_flop {net} {
    set nets [list $net]
    for {set visited 0} {$visited < 256 && [llength $nets]} {incr visited} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

# whether a net reaches the named port through buffers and inverters
proc reaches_port {net name} {
    set nets [list $net]
    for {set visited 0} {$visited < 256 && [llength $nets]} {incr visited} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach term [$net getBTerms] {
            if {[$term getName] eq $name} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return 0
}

set plain 0
set flops {}
set loose 0
set stitched 0
foreach inst [$scan_block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF} $name]} {
        incr plain
    }
    if {[regexp {^SDF} $name]} {
        lappend flops $inst
        if {[source_of [$inst findITerm SE]] ne $scan_enable_port} {
            incr loose
        }
        if {[source_of [$inst findITerm SI]] ne [source_of [$inst findITerm D]]} {
            incr stitched
        }
    }
}
set scan [llength $flops]
verdict scan_flops [expr {$scan > 0 && !$plain && !$loose}] "$scan_source: $scan scan flip-flops, $plain without scan, $loose with SE not driven from $scan_enable_port"

if {!$stitched} {
    verdict scan_chains [expr {$scan_source eq "build/place"}] "$scan_source: chains not stitched, SI shares the source of D on every scan flip-flop"
} else {
    set chains [expr {$scan_core_chains + $scan_fabric_chains}]
    set problems {}
    set members 0
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set domain [expr {$chain < $scan_core_chains ? "clk_core" : "clk_fabric"}]
        set flop [next_flop [[$scan_block findBTerm "scan_in\[$chain\]"] getNet]]
        set length 0
        set last ""
        while {$flop ne "" && $length <= $scan} {
            incr length
            if {[source_of [$flop findITerm CLK]] ne $domain} {
                lappend problems "chain $chain: [$flop getName] is not on $domain"
            }
            set last $flop
            set flop [next_flop [[$flop findITerm QN] getNet]]
        }
        if {!$length} {
            lappend problems "chain $chain is empty"
        } elseif {$length > $scan} {
            lappend problems "chain $chain runs in a loop"
        } elseif {![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
            lappend problems "chain $chain ends on [$last getName], which does not reach scan_out\[$chain\]"
        }
        incr members $length
        lappend lengths $length
    }
    if {$members != $scan} {
        lappend problems "[expr {$scan - $members}] scan flip-flops in no chain"
    }
    set core_lengths [lsort -integer [lrange $lengths 0 $scan_core_chains-1]]
    verdict scan_chains [expr {![llength $problems]}] \
        "$scan_source: $chains chains, $members flip-flops, core chains of [lindex $core_lengths 0] to [lindex $core_lengths end], fabric [join [lrange $lengths $scan_core_chains end] {, }][expr {[llength $problems] ? ": [join [lrange $problems 0 4] {; }]" : ""}]"
}

# SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / $cells}]
verdict slvt [expr {$share <= 100 * $slvt_max_fraction}] [format "%d of %d cells SLVT (%.1f%%), limit %.0f%%" $slvt $cells $share [expr {100 * $slvt_max_fraction}]]

if {$failures} {
    puts "$failures floorplan and scan targets missed"
    exit 1
}
puts "floorplan and scan targets met"
