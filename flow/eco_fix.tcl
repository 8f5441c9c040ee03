# Marker repair of an ECO stage, on its routed database
#
# The stage's router holds the routed nets away from the changes as special
# nets, and it does not check their end-of-line and corner rules against its
# new wires (flow/eco_hold.tcl). Runs 18 to 22 left 9 to 16 such markers at
# three to five places in each ECO level, found only once every net was a
# regular net again. This step finds them with the router's own rule check
# and reroutes them, each mode in an openroad session of its own, since the
# router keeps its design from the first command of a session and does not
# see later changes to the database's wires or special nets:
#
#   ECO_FIX_MODE=check  ECO_FIX_DB ECO_FIX_NETS ECO_FIX_REPORT
#       Checks ECO_FIX_DB in windows over the wires of the nets that
#       ECO_FIX_NETS names (the nets that the stage or a repair rerouted),
#       and writes to ECO_FIX_REPORT the markers between two nets of which
#       at least one is named, one line each: type | layer | box (um) |
#       sources. Every marker in the windows goes to ECO_FIX_REPORT.all.
#   ECO_FIX_MODE=route  ECO_FIX_DB ECO_FIX_MARKERS ECO_FIX_NETS ECO_FIX_OUT
#       For each marker of ECO_FIX_MARKERS, one of its nets loses its wire
#       (the named one, or the other where the named one is a clock net),
#       and both do where the same two nets met at a marker of ECO_FIX_SEEN
#       (the markers of the earlier rounds; a clock net keeps its wire);
#       both nets are regular nets in detailed routing, and so is every
#       routed net within 1 um of a marker; every other net is held. Writes
#       ECO_FIX_OUT, and the nets whose wires changed to ECO_FIX_OUT.nets.
source flow/session.tcl
set mode $::env(ECO_FIX_MODE)
read_db $::env(ECO_FIX_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/eco_hold.tcl
source flow/eco_guard.tcl

proc read_lines {file} {
    set channel [open $file]
    set lines [lsearch -all -inline -not [split [read $channel] "\n"] ""]
    close $channel
    return $lines
}
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in $::env(ECO_FIX_DB)"
    }
    return $net
}

# The windows of the check: tiles of 10 um that a shape of a named net's
# wire reaches, grown by 1 um (end-of-line and corner windows are under
# 0.2 um), joined along each row of tiles.
proc write_boxes {names file} {
    set tile [expr {10 * $::dbu}]
    set grow $::dbu
    set tiles {}
    foreach name $names {
        set net [find_net $name]
        if {[$net getWire] eq "NULL"} {
            continue
        }
        $::path_iterator begin [$net getWire]
        while {[$::path_iterator getNextPath $::wire_path]} {
            while {[$::path_iterator getNextShape $::path_shape]} {
                set shape [$::path_shape cget -shape]
                for {set column [expr {([$shape xMin] - $grow) / $tile}]} {$column <= ([$shape xMax] + $grow) / $tile} {incr column} {
                    for {set row [expr {([$shape yMin] - $grow) / $tile}]} {$row <= ([$shape yMax] + $grow) / $tile} {incr row} {
                        dict set tiles $row $column 1
                    }
                }
            }
        }
    }
    set die [$::block getDieArea]
    set boxes {}
    foreach row [lsort -integer [dict keys $tiles]] {
        set columns [lsort -integer [dict keys [dict get $tiles $row]]]
        set first [lindex $columns 0]
        set last $first
        foreach column [concat [lrange $columns 1 end] [list {}]] {
            if {$column ne "" && $column == $last + 1} {
                set last $column
                continue
            }
            lappend boxes [list [expr {max([$die xMin], $first * $tile)}] [expr {max([$die yMin], $row * $tile)}] \
                [expr {min([$die xMax], ($last + 1) * $tile)}] [expr {min([$die yMax], ($row + 1) * $tile)}]]
            set first $column
            set last $column
        }
    }
    set channel [open $file w]
    puts $channel [join $boxes "\n"]
    close $channel
    return $boxes
}

# One line a marker: type | layer | x0 y0 x1 y1 (um) | sources
proc parse_markers {file} {
    set markers {}
    set lines [split [read [set channel [open $file]]] "\n"]
    close $channel
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {![regexp {^violation type: (.*)$} $line -> type]} {
            continue
        }
        set sources [string trim [lindex $lines [incr i]]]
        set where [string trim [lindex $lines [incr i]]]
        if {![regexp {^srcs:(.*)$} $sources -> sources]
            || ![regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $where -> x0 y0 x1 y1 layer]} {
            error "unread marker in $file: $line / $sources / $where"
        }
        # names keep their backslashes: the sources are split as text
        lappend markers "[string trim $type] | $layer | $x0 $y0 $x1 $y1 | [join [lsort [regexp -all -inline {\S+} $sources]] " "]"
    }
    return $markers
}

# the distinct nets among a marker's sources
proc marker_net_names {marker} {
    set nets {}
    foreach source [regexp -all -inline {\S+} [lindex [split $marker "|"] 3]] {
        if {[regsub {^net:} $source {} name]} {
            lappend nets $name
        }
    }
    return [lsort -unique $nets]
}

if {$mode eq "check"} {
    set names [read_lines $::env(ECO_FIX_NETS)]
    set named {}
    foreach name $names {
        dict set named $name 1
    }
    set boxes [write_boxes $names $::env(ECO_FIX_REPORT).windows]
    # The check needs no route guides, and with the stage's 959,703 guides
    # and its grid of 0.57 um the first try took over 37 GB and was stopped
    # by the kernel. This session writes nothing back.
    foreach net [$block getNets] {
        $net clearGuides
    }
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        set grid [odb::dbGCellGrid_create $block]
    }
    set die [$block getDieArea]
    set step [expr {2 * $dbu}]
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
    # Each window is checked 2 um wider on every side, and only markers
    # inside the window itself count: a shape cut at the edge of the checked
    # box reads as a line end (run 22's ECO 2 read three M3 end-of-line
    # markers at window edges).
    set start [clock seconds]
    set markers {}
    set scratch $::env(ECO_FIX_REPORT).box
    set grow [expr {2 * $dbu}]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set checked [list [expr {max([$die xMin], $x0 - $grow)}] [expr {max([$die yMin], $y0 - $grow)}] \
            [expr {min([$die xMax], $x1 + $grow)}] [expr {min([$die yMax], $y1 + $grow)}]]
        file delete $scratch
        drt::check_drc -box $checked -output_file $scratch -marker_name eco_fix
        if {![file exists $scratch]} {
            error "the rule check wrote no report for the window $checked"
        }
        foreach marker [parse_markers $scratch] {
            lassign [lindex [split $marker "|"] 2] mx0 my0 mx1 my1
            if {$mx0 * $dbu >= $x0 && $mx1 * $dbu <= $x1 && $my0 * $dbu >= $y0 && $my1 * $dbu <= $y1} {
                dict set markers $marker 1
            }
        }
    }
    file delete $scratch
    set all [dict keys $markers]
    set actionable {}
    foreach marker $all {
        set nets [marker_net_names $marker]
        if {[llength $nets] == 2 && ([dict exists $named [lindex $nets 0]] || [dict exists $named [lindex $nets 1]])} {
            lappend actionable $marker
        }
    }
    foreach {file lines} [list $::env(ECO_FIX_REPORT).all $all $::env(ECO_FIX_REPORT) $actionable] {
        set channel [open $file w]
        puts -nonewline $channel [join [lmap line $lines {string cat $line "\n"}] ""]
        close $channel
    }
    puts "rule check: [llength $all] markers in [llength $boxes] windows, [llength $actionable] between two nets\
        of which one was rerouted, in [expr {[clock seconds] - $start}] s"
    foreach marker $actionable {
        puts "  $marker"
    }
    exit
}

if {$mode ne "route"} {
    error "ECO_FIX_MODE is check or route, not $mode"
}
set rerouted {}
foreach name [read_lines $::env(ECO_FIX_NETS)] {
    dict set rerouted $name 1
}
# pairs of nets that met at a marker in an earlier round (ECO_FIX_SEEN)
set seen {}
if {[info exists ::env(ECO_FIX_SEEN)]} {
    foreach marker [read_lines $::env(ECO_FIX_SEEN)] {
        dict set seen [marker_net_names $marker] 1
    }
}
set regular {}
set ripped {}
set near_markers {}
foreach marker [read_lines $::env(ECO_FIX_MARKERS)] {
    set nets [marker_net_names $marker]
    foreach name $nets {
        find_net $name
    }
    if {[llength $nets] != 2} {
        error "not a marker between two nets: $marker"
    }
    set moved [lmap name $nets {expr {[dict exists $rerouted $name] ? $name : [continue]}}]
    if {![llength $moved]} {
        error "neither net was rerouted: $marker"
    }
    # A clock net keeps its wire where the other net can move: a rerouted
    # clock net changes the clock's arrival and slew at its sinks.
    set rip [lindex $moved 0]
    set other [lindex [lsearch -all -inline -exact -not $nets $rip] 0]
    if {[[find_net $rip] getSigType] eq "CLOCK" && [[find_net $other] getSigType] ne "CLOCK"} {
        set rip $other
    }
    foreach name $nets {
        dict set regular $name 1
    }
    dict set ripped $rip 1
    # A pair that an earlier repair left meeting (run 23's ECO 2: _029440_
    # and net8464 on M3 through both repairs, net8464 rerouted each time)
    # loses both wires, a clock net's excepted.
    if {[dict exists $seen $nets] && [[find_net $other] getSigType] ne "CLOCK"} {
        dict set ripped $other 1
    }
    lassign [split $marker "|"] type layer_name box
    set level [[[ord::get_db_tech] findLayer [string trim $layer_name]] getRoutingLevel]
    lappend near_markers [list $level {*}[lmap coordinate $box {expr {round($coordinate * $dbu)}}]]
}
puts "[dict size $ripped] nets lose their wires: [dict keys $ripped]"
if {![dict size $ripped]} {
    error "no marker in $::env(ECO_FIX_MARKERS)"
}
foreach name [dict keys $ripped] {
    set net [find_net $name]
    if {[$net isSpecial] || ![llength [$net getGuides]]} {
        error "$name is special or has no route guides"
    }
    odb::dbWire_destroy [$net getWire]
}
# Near the changes means near the markers here: with the nets near the
# ripped nets' guides regular (5,396 nets for five markers of run 22's ECO
# 2), the router took up 165 old violations among them and rerouted 575
# nets, and the next check found 8 new markers.
hold_for_routing $regular $near_markers
# line-end guards at held wires (flow/eco_guard.tcl), off unless asked for
if {[info exists ::env(ECO_FIX_GUARD)] && $::env(ECO_FIX_GUARD)} {
    guard_held_ends
}
# the wires that the router may change: those of the nets left regular
set before {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        set wire [$net getWire]
        dict set before [$net getName] [expr {$wire eq "NULL" ? "" : [wire_print $wire]}]
    }
}
clear_access
detailed_route -output_drc $::env(ECO_FIX_OUT).drc.rpt -droute_end_iter 16 -verbose 1
set left [llength [marker_lines $::env(ECO_FIX_OUT).drc.rpt]]
set changed {}
dict for {name print} $before {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [wire_print $wire] ne $print} {
        lappend changed $name
    }
}
remove_guards
foreach name [dict keys $held] {
    release_net $name
}
set open_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open_nets [$net getName]
    }
}
if {[llength $open_nets]} {
    error "nets without a wire after the repair: $open_nets"
}
set channel [open $::env(ECO_FIX_OUT).nets w]
puts -nonewline $channel [join [lmap name $changed {string cat $name "\n"}] ""]
close $channel
puts "repair: [llength $changed] nets rerouted, router markers left: $left"
write_db $::env(ECO_FIX_OUT)
