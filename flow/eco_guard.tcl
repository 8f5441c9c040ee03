# Line-end guards for the marker repair, sourced by flow/eco_fix.tcl after
# flow/eco_hold.tcl (whose ::held, region_keys and overlaps it uses). A
# repair uses them only with ECO_FIX_GUARD=1, which the flow does not set:
# tried on run 25's ECO 2 database (repair 4 again), they made the router's
# first pass meet 5,729 violations with the first form of the boxes (thin
# strips; run 26a, 357 left after 16 passes) and 15,534 with the present
# form (run 26b, stopped), against 49 without guards; 284 of run 26a's 357
# were between a guard and a net. What follows is the intent.
#
# The router sees a held net's shapes only as fixed shapes at minimum
# spacing, so its new wires can end diagonally next to a held line end or
# corner, which the end-of-line, end-of-line keep-out and corner-spacing
# rules of the kit's technology forbid (every marker left by runs 23 to 25's
# repairs was such a pair). guard_held_ends puts a routing obstruction at
# each line end of a held wire near the nets that the router may move: a
# box ahead of the end, long enough that minimum spacing to it gives the
# end-to-end spacing, and, where the keep-out reaches the next track, a thin
# strip along each side of the end over the keep-out's backward and forward
# extent, so that no new wire on the next track may end there. A box that
# would come within minimum spacing of a regular net's present wire is left
# out, so that the guard makes no violation of its own. Values per layer,
# in um, from the rules of the kit's technology LEF: minimum spacing,
# end-to-end spacing, keep-out width to the side, backward and forward.
set guard_rules {
    M2 {0.018 0.031 0.0125 0.0 0.031}
    M3 {0.018 0.031 0.0125 0.0 0.031}
    M4 {0.024 0.040 0.02425 0.048 0.048}
    M5 {0.024 0.040 0.02425 0.048 0.048}
    M6 {0.032 0.040 0.03225 0.048 0.048}
    M7 {0.032 0.040 0.03225 0.048 0.048}
}
set guard_zone_margin 0.3
set guard_obstructions {}
# shapes of a held net's special wire on routing layers: {layer x0 y0 x1 y1}
proc held_rects {swire} {
    set rects {}
    foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
            lassign [$sbox getViaXY] x y
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    lappend rects [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
            }
        } else {
            lappend rects [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    return $rects
}
proc grid_add {var layer box item} {
    upvar $var index
    lassign $box x0 y0 x1 y1
    foreach key [region_keys $box] {
        dict lappend index $layer,$key [list {*}$box $item]
    }
}
# the items of index within distance of box on layer
proc grid_near {var layer box distance} {
    upvar $var index
    lassign $box x0 y0 x1 y1
    set grown [list [expr {$x0 - $distance}] [expr {$y0 - $distance}] [expr {$x1 + $distance}] [expr {$y1 + $distance}]]
    set found {}
    foreach key [region_keys $grown] {
        if {[dict exists $index $layer,$key]} {
            foreach entry [dict get $index $layer,$key] {
                if {[overlaps $grown [lrange $entry 0 3]]} {
                    lappend found [lindex $entry 4]
                }
            }
        }
    }
    return $found
}
proc guard_held_ends {} {
    set tech [ord::get_db_tech]
    set dbu $::dbu
    # where the router may put wires: the guides of the nets to route and
    # of the routed nets left regular, and the regular nets' wires
    set zones {}
    set regular_shapes {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach guide [$net getGuides] {
            set rect [$guide getBox]
            grid_add zones [[$guide getLayer] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] 1
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $::path_iterator begin $wire
        while {[$::path_iterator getNextPath $::wire_path]} {
            while {[$::path_iterator getNextShape $::path_shape]} {
                set shape [$::path_shape cget -shape]
                if {[$shape isVia]} {
                    continue
                }
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                grid_add regular_shapes [[$shape getTechLayer] getName] $box 1
                grid_add zones [[$shape getTechLayer] getName] $box 1
            }
        }
    }
    set margin [expr {round($::guard_zone_margin * $dbu)}]
    set made 0
    set skipped 0
    dict for {name entry} $::held {
        lassign $entry net wire swire guides
        set rects [held_rects $swire]
        set own {}
        foreach rect $rects {
            grid_add own [lindex $rect 0] [lrange $rect 1 4] 1
        }
        foreach rect $rects {
            lassign $rect layer_name x0 y0 x1 y1
            if {![dict exists $::guard_rules $layer_name]
                || ![llength [grid_near zones $layer_name [list $x0 $y0 $x1 $y1] $margin]]} {
                continue
            }
            lassign [lmap value [dict get $::guard_rules $layer_name] {expr {round($value * $dbu)}}] \
                space end_to_end side back forward
            set layer [$tech findLayer $layer_name]
            set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
            # along: the preferred direction; across: the other
            if {$horizontal} {
                set a0 $x0; set a1 $x1; set c0 $y0; set c1 $y1
            } else {
                set a0 $y0; set a1 $y1; set c0 $x0; set c1 $x1
            }
            foreach {end out} [list $a0 -1 $a1 1] {
                # a line end unless the net's own metal goes on past it
                set probe_along [expr {$end + $out}]
                set probe [expr {$horizontal ? [list $probe_along $c0 $probe_along $c1] : [list $c0 $probe_along $c1 $probe_along]}]
                set continues 0
                foreach hit [grid_near own $layer_name $probe 0] {
                    set continues 1
                }
                if {$continues} {
                    continue
                }
                set boxes {}
                # Every box is at least 26 nm on each side, above the rules'
                # end-of-line width of 25 nm, so that its own edges are no
                # line ends (run 26a's strips of 4 nm were, and the router
                # met 5,729 violations against them in its first pass).
                set wide [expr {round(0.026 * $dbu)}]
                set pad [expr {max(0, ($wide - ($c1 - $c0) + 1) / 2)}]
                if {$side >= $space} {
                    set pad [expr {max($pad, round(0.004 * $dbu))}]
                }
                # ahead of the end: end-to-end spacing, and beside it where
                # the keep-out reaches the next track
                set ahead [expr {$end + $out * max($end_to_end - $space, $wide)}]
                lappend boxes [list [expr {min($end, $ahead)}] [expr {$c0 - $pad}] [expr {max($end, $ahead)}] [expr {$c1 + $pad}]]
                # beside the wire behind its end, over the keep-out's backward extent
                if {$side >= $space && $back > 0} {
                    set from [expr {$end - $out * max($back, $wide)}]
                    lappend boxes [list [expr {min($from, $end)}] $c1 [expr {max($from, $end)}] [expr {$c1 + $wide}]]
                    lappend boxes [list [expr {min($from, $end)}] [expr {$c0 - $wide}] [expr {max($from, $end)}] $c0]
                }
                foreach box $boxes {
                    lassign $box b0 d0 b1 d1
                    set xy [expr {$horizontal ? [list $b0 $d0 $b1 $d1] : [list $d0 $b0 $d1 $b1]}]
                    if {[llength [grid_near regular_shapes $layer_name $xy [expr {$space - 1}]]]} {
                        incr skipped
                        continue
                    }
                    lassign $xy bx0 by0 bx1 by1
                    if {$bx1 <= $bx0 || $by1 <= $by0} {
                        continue
                    }
                    lappend ::guard_obstructions [odb::dbObstruction_create $::block $layer $bx0 $by0 $bx1 $by1]
                    incr made
                }
            }
        }
    }
    puts "line-end guards: $made obstructions at held line ends near the nets to route, $skipped left out beside regular wires"
}
proc remove_guards {} {
    foreach obstruction $::guard_obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set ::guard_obstructions {}
}
