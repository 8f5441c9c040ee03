source flow/session.tcl
open_stage place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flip-flops
# Placement's repair sizes a flip-flop with a wide load up to SDFHx4, which
# has no plain twin in the scan swap, so every SDF master counts here.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
puts "[llength $flops] scan flip-flops"

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock pin is followed back through buffers and clock gates to its port.
# Anything else on the way, or an inverted clock, stops the stage, since such
# a register has no place in a chain of rising-edge flip-flops of one clock.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                if {$inverted} {
                    error "[$inst getName] takes an inverted [$term getName]"
                }
                return [$term getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$gate findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$gate findITerm A] getNet]
        } else {
            error "the clock of [$inst getName] comes from [$gate getName] ($master)"
        }
    }
    error "the clock of [$inst getName] reaches no port"
}

set clocks {clk_core clk_fabric}
foreach clock $clocks {
    set domain($clock) {}
}
foreach inst $flops {
    set port [clock_port $inst]
    if {$port ni $clocks} {
        error "[$inst getName] is clocked from $port"
    }
    lappend domain($port) $inst
    set clock_of([$inst getName]) $port
}
foreach clock $clocks {
    puts "$clock: [llength $domain($clock)] scan flip-flops"
}

# Synchroniser first stages, found by structure: D comes from a flip-flop of
# the other clock, and the output feeds the D of one flip-flop of the same
# clock and nothing else. The clocks are related, so none is expected, but a
# chain must not end on one.
proc functional_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach term [$net getBTerms] {
            lappend loads port:[$term getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

proc driving_flop {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[info exists ::clock_of([$inst getName])]} {
            return $inst
        } else {
            return ""
        }
    }
    return ""
}

set first_stages {}
foreach inst $flops {
    set source [driving_flop [[$inst findITerm D] getNet]]
    if {$source eq "" || $clock_of([$source getName]) eq $clock_of([$inst getName])} {
        continue
    }
    set loads [functional_loads [[$inst findITerm QN] getNet]]
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || [string match port:* $load] || [[$load getMTerm] getName] ne "D"} {
        continue
    }
    set next [$load getInst]
    if {[info exists clock_of([$next getName])] && $clock_of([$next getName]) eq $clock_of([$inst getName])} {
        lappend first_stages [$inst getName]
    }
}
puts "[llength $first_stages] synchroniser first stages [lrange $first_stages 0 4]"

# pin positions in microns
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc port_xy {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Each domain is ordered along a serpentine over bands of rows, west to east
# in one band and back in the next, and the band height that gives the
# shortest wire is kept.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
foreach inst $flops {
    set si_xy($inst) [pin_xy [$inst findITerm SI]]
    set qn_xy($inst) [pin_xy [$inst findITerm QN]]
}
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign $::si_xy($inst) x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst $::si_xy($inst) $::qn_xy($inst)]
    }
    return [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
}

proc order_length {order} {
    set length 0.0
    for {set index 1} {$index < [llength $order]} {incr index} {
        set length [expr {$length + [distance [lindex $order $index-1 4] [lindex $order $index 3]]}]
    }
    return $length
}

foreach clock $clocks {
    set best ""
    foreach rows {2 3 4 6 8 10 12 16 20 24 32} {
        set order [serpentine $domain($clock) [expr {$rows * $row_height}]]
        set length [order_length $order]
        if {$best eq "" || $length < $best} {
            set best $length
            set ordered($clock) $order
            set band_rows($clock) $rows
        }
    }
    puts [format "%s: bands of %d rows, %.0f um between flip-flops" $clock $band_rows($clock) $best]
}

# The core order is cut into near-equal pieces, each of which is later
# given the port pair that it reaches with the least wire.
set pieces {}
set core_count [llength $ordered(clk_core)]
set start 0
for {set piece 0} {$piece < $scan_core_chains} {incr piece} {
    set end [expr {($piece + 1) * $core_count / $scan_core_chains}]
    lappend pieces [list clk_core [lrange $ordered(clk_core) $start $end-1]]
    set start $end
}
set fabric_count [llength $ordered(clk_fabric)]
for {set piece 0} {$piece < $scan_fabric_chains} {incr piece} {
    set first [expr {$piece * $fabric_count / $scan_fabric_chains}]
    set end [expr {($piece + 1) * $fabric_count / $scan_fabric_chains}]
    lappend pieces [list clk_fabric [lrange $ordered(clk_fabric) $first $end-1]]
}
foreach piece $pieces {
    if {![llength [lindex $piece 1]]} {
        error "a [lindex $piece 0] chain would be empty"
    }
}

# Ports 0 to 14 take the core chains and 15 the fabric chain. Each chain
# runs from the end nearer its scan_in pin.
set candidates {}
for {set chain 0} {$chain < $scan_core_chains + $scan_fabric_chains} {incr chain} {
    set clock [expr {$chain < $scan_core_chains ? "clk_core" : "clk_fabric"}]
    set in_xy [port_xy "scan_in\[$chain\]"]
    set out_xy [port_xy "scan_out\[$chain\]"]
    for {set piece 0} {$piece < [llength $pieces]} {incr piece} {
        lassign [lindex $pieces $piece] piece_clock members
        if {$piece_clock ne $clock} {
            continue
        }
        set forward [expr {[distance $in_xy [lindex $members 0 3]] + [distance [lindex $members end 4] $out_xy]}]
        set backward [expr {[distance $in_xy [lindex $members end 3]] + [distance [lindex $members 0 4] $out_xy]}]
        lappend candidates [list [expr {min($forward, $backward)}] $chain $piece [expr {$backward < $forward}]]
    }
}
foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate cost chain piece reverse
    if {[info exists chain_piece($chain)] || [info exists piece_taken($piece)]} {
        continue
    }
    set chain_piece($chain) $piece
    set piece_taken($piece) 1
    set members [lindex $pieces $piece 1]
    if {$reverse} {
        set members [lreverse $members]
    }
    set chain_members($chain) [lmap member $members {lindex $member 2}]
}

# A chain that would end on a synchroniser's first stage ends instead on the
# nearest flip-flop before it that is none.
set moved 0
for {set chain 0} {$chain < $scan_core_chains + $scan_fabric_chains} {incr chain} {
    set members $chain_members($chain)
    if {[[lindex $members end] getName] in $first_stages} {
        set index [llength $members]
        while {[incr index -1] >= 0 && [[lindex $members $index] getName] in $first_stages} {}
        if {$index < 0} {
            error "chain $chain holds only synchroniser first stages"
        }
        set last [lindex $members $index]
        set chain_members($chain) [concat [lreplace $members $index $index] [list $last]]
        incr moved
    }
}
puts "$moved chains moved their last flip-flop off a synchroniser first stage"

# stitching
# Port buffers from the placement stage stay. The chain starts at the output
# of the scan_in buffer, and the last output takes over the input of the
# scan_out buffer, or the port itself where it has none. Whatever drove the
# port before (a buffer of a tie cell) goes, back to the first cell that
# still drives something else.
set removed {}
set port_buffers {}
set summary {}
set total 0.0
set longest 0.0
set longest_hop ""
set longest_port 0.0
file mkdir build/chains
set report [open build/chains/chains.txt w]
puts $report "# chain position instance clock"
for {set chain 0} {$chain < $scan_core_chains + $scan_fabric_chains} {incr chain} {
    set members $chain_members($chain)
    set clock $clock_of([[lindex $members 0] getName])
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]

    set chain_start $total
    set previous_net [$in_term getNet]
    set previous_xy [port_xy [$in_term getName]]
    set previous_name [$in_term getName]
    set loads [lmap iterm [$previous_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set output [[[lindex $loads 0] getInst] findITerm Y]
        set total [expr {$total + [distance $previous_xy [pin_xy [lindex $loads 0]]]}]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block [$in_term getName]_buffered]
            $output connect $previous_net
        }
        set previous_xy [pin_xy $output]
    } elseif {[llength $loads]} {
        error "[$in_term getName] already drives [llength $loads] pins"
    } else {
        # Nothing read this scan input when the placement stage buffered the
        # ports, so it gets its buffer here, just inside the pin.
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] scan_in_buffer_$chain]
        [$buffer findITerm A] connect $previous_net
        set output [$buffer findITerm Y]
        set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
        $output connect $buffered
        set edge_xy [port_xy [$in_term getName]]
        if {[lindex $edge_xy 1] < [[$block getDieArea] yMax] / double($dbu) - 1.0} {
            error "[$in_term getName] is not on the north edge, where the scan pins are planned"
        }
        set inside [lmap value [list [lindex $edge_xy 0] [expr {[lindex $edge_xy 1] - $scan_port_buffer_inset}]] {expr {round($value * $dbu)}}]
        $buffer setLocation {*}$inside
        $buffer setPlacementStatus PLACED
        lappend port_buffers [$buffer getName]
        set total [expr {$total + $scan_port_buffer_inset}]
        set previous_net $buffered
        set previous_xy [pin_xy $output]
    }

    set position 0
    foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous_net
        set hop [distance $previous_xy [pin_xy $si]]
        set total [expr {$total + $hop}]
        if {$position == 0} {
            set longest_port [expr {max($longest_port, $hop)}]
        } elseif {$hop > $longest} {
            set longest $hop
            set longest_hop "$previous_name to [$inst getName]"
        }
        puts $report "$chain $position [$inst getName] $clock"
        incr position

        set qn [$inst findITerm QN]
        set previous_net [$qn getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block [$inst getName]_scan]
            $qn connect $previous_net
        }
        set previous_xy [pin_xy $qn]
        set previous_name [$inst getName]
    }

    set port_net [$out_term getNet]
    set driver [driver_of $port_net]
    if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] && [llength [$port_net getITerms]] == 1} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $previous_net
        set hop [expr {[distance $previous_xy [pin_xy $input]] + [distance [pin_xy $driver] [port_xy [$out_term getName]]]}]
    } else {
        set old $port_net
        $out_term disconnect
        $out_term connect $previous_net
        set hop [distance $previous_xy [port_xy [$out_term getName]]]
    }
    set total [expr {$total + $hop}]
    set longest_port [expr {max($longest_port, $hop)}]

    set net $old
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] <= 1} {
        set driver [driver_of $net]
        odb::dbNet_destroy $net
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|TIE)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set gate [$driver getInst]
        set net [expr {[$gate findITerm A] ne "NULL" ? [[$gate findITerm A] getNet] : "NULL"}]
        lappend removed [$gate getName]
        odb::dbInst_destroy $gate
    }

    lappend summary [format "chain %2d %-10s %4d flip-flops %6.0f um" $chain $clock [llength $members] [expr {$total - $chain_start}]]
}
close $report
lappend summary [format "scan wire %.0f um in all, longest hop between flip-flops %.1f um (%s), longest to or from a port %.1f um" \
    $total $longest $longest_hop $longest_port]
lappend summary "[llength $removed] cells that drove scan_out removed [lrange $removed 0 4]"
lappend summary "[llength $port_buffers] scan input buffers added [lrange $port_buffers 0 4]"
set channel [open build/chains/chains.rpt w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]

# Only the scan input buffers are new; legalising them moves nothing else.
detailed_placement
check_placement -verbose

global_connect
check_supplies -grid
check_constraints chains
estimate_parasitics -placement
save_stage chains
report_stage chains
