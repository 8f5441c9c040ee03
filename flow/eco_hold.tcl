# Routed nets held for the detailed routing of a marker repair, sourced by
# flow/eco_fix.tcl (which sets ::block and ::dbu first). The ECO stage keeps
# no wire for its router (flow/eco.tcl, Detailed routing).
#
# The detailed router's first pass visits every region of the die that holds
# a regular net, routed or not, which on this block was projected at over an
# hour and 27 GB. So each routed net is made a special net for the run, with
# its wire's shapes as special wires and its own wire set aside, and the
# router then works only where a net lost its wire. Afterwards every such net
# gets its wire back.
source flow/eco_route.tcl

set held {}
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::wire_path]} {
        while {[$::path_iterator getNextShape $::path_shape]} {
            set shape [$::path_shape cget -shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y STRIPE
                continue
            }
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            # Stripes end where their box ends; the router would extend a
            # plain shape by half its width. It takes a stripe's width from
            # the box and its centre line from half of that, so an odd width
            # (a patch) grows by one unit.
            if {$x1 - $x0 >= $y1 - $y0} {
                set direction $::odb::dbSBox_HORIZONTAL
                set y1 [expr {$y1 + ($y1 - $y0) % 2}]
            } else {
                set direction $::odb::dbSBox_VERTICAL
                set x1 [expr {$x1 + ($x1 - $x0) % 2}]
            }
            odb::dbSBox_create $swire [$shape getTechLayer] $x0 $y0 $x1 $y1 STRIPE $direction
        }
    }
    # The net's global-route guides are kept aside and come back with its
    # wire, so that a net freed for another run can be routed again.
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    dict set ::held [$net getName] [list $net $wire $swire $guides]
}

proc release_net {name} {
    lassign [dict get $::held $name] net wire swire guides
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
    dict unset ::held $name
}

# Which routed nets stay regular
# Routed nets near the changes stay regular, so that the router sees their
# wires by every rule and may move them. Held as special nets, their stripes
# met the new wires in run 12 ECO 2 with end-of-line spacing errors on M4 and
# with shorts on M2 where a stripe crossed a new cell's pin. A net is near
# the changes where a shape of its wire overlaps, on the same layer or one
# next to it, a global-route guide of a net that is to be routed, grown by
# near_margin on each side. Run 20's margin of 3 um left the same 9 markers
# at the same three places as run 18's 1 um, so the margin is 1 um.
#
# Each marker that runs 18 to 22 left lay between a net that the router had
# rerouted and a net that it held: the router does not check a held net's
# end-of-line and corner rules against its own new wires. In run 22 the
# three places of ECO 2 cleared in B0, whose routing took both nets of each
# as regular nets. So flow/eco_fix.tcl finds such markers on the routed
# database, in sessions of their own (the router keeps its design from its
# first command in a session and does not see later changes to the
# database's wires or special nets, which is why run 12's retry within the
# stage's session failed), and routes their nets again with both nets of
# each as regular nets (regular_names below).
#
# Clock nets near the changes stay regular too: held, they met run 17's new
# wires with 23 spacing markers that the router did not see.
set near_margin [expr {1 * $::dbu}]
set region_grid [expr {5 * $::dbu}]
proc region_keys {box} {
    lassign $box x0 y0 x1 y1
    set keys {}
    for {set column [expr {$x0 / $::region_grid}]} {$column * $::region_grid <= $x1} {incr column} {
        for {set row [expr {$y0 / $::region_grid}]} {$row * $::region_grid <= $y1} {incr row} {
            lappend keys $column,$row
        }
    }
    return $keys
}
proc near_changes {net} {
    $::path_iterator begin [$net getWire]
    while {[$::path_iterator getNextPath $::wire_path]} {
        while {[$::path_iterator getNextShape $::path_shape]} {
            set shape [$::path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            set level [[$shape getTechLayer] getRoutingLevel]
            foreach key [region_keys $shape_box] {
                if {![dict exists $::region $level,$key]} {
                    continue
                }
                foreach guide_box [dict get $::region $level,$key] {
                    if {[overlaps $shape_box $guide_box]} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

# Holds every routed net but those near the changes and those named in
# regular_names (a dict of net names). Near the changes means near the
# guides of the nets to route, or, where near_boxes is given (a list of
# {routing-level x0 y0 x1 y1}, in database units), near those boxes. Sets
# ::to_route, ::near (routed nets left regular near the changes) and
# ::named_regular (nets left regular for a marker).
proc hold_for_routing {regular_names {near_boxes {}}} {
    set ::region {}
    set ::to_route 0
    set from_guides [expr {![llength $near_boxes]}]
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"
            || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        incr ::to_route
        if {$from_guides} {
            foreach guide [$net getGuides] {
                set rect [$guide getBox]
                lappend near_boxes [list [[$guide getLayer] getRoutingLevel] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    foreach near_box $near_boxes {
        lassign $near_box box_level x0 y0 x1 y1
        set grown [list [expr {$x0 - $::near_margin}] [expr {$y0 - $::near_margin}] \
            [expr {$x1 + $::near_margin}] [expr {$y1 + $::near_margin}]]
        foreach key [region_keys $grown] {
            foreach near_level [list [expr {$box_level - 1}] $box_level [expr {$box_level + 1}]] {
                dict lappend ::region $near_level,$key $grown
            }
        }
    }
    set ::near 0
    set ::named_regular 0
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        if {[dict exists $regular_names [$net getName]]} {
            incr ::named_regular
            continue
        }
        if {[near_changes $net]} {
            incr ::near
            continue
        }
        hold_net $net
    }
    puts "$::to_route nets to route; [dict size $::held] routed nets held as special nets for detailed routing,\
        $::near routed nets near the changes and $::named_regular nets named at markers left regular"
}

# The routed nets that the marker report names (net:NAME, or the nets at
# the pins of inst:NAME and iterm:NAME)
proc marker_nets {file} {
    set names {}
    foreach word [regexp -all -inline {[^\s()]+} [join [marker_lines $file] " "]] {
        regsub {^(net|inst|iterm|bterm):} [string trimright $word ".,:"] {} word
        if {[set net [$::block findNet $word]] ne "NULL"} {
            dict set names [$net getName] 1
        }
        if {[set iterm [$::block findITerm $word]] ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set names [[$iterm getNet] getName] 1
        }
    }
    return [dict keys $names]
}
