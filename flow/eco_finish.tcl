# Writes an ECO level's database: the routed database that the ECO stage
# wrote before its extraction (unextracted.odb), with the flavor swaps that it then made on extracted parasitics
# (swaps.txt, one "instance from to" line each). The extraction rewrites
# every wire (run 16), and the next ECO stage starts from this database, so
# the swaps are applied here, in a session of its own. A flavor swap keeps
# the layout: no wire changes. The DEF, from which the GDS
# is streamed, is written from the same database.
source flow/session.tcl
set out $::env(ECO_OUT)
read_db $out/unextracted.odb
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] $inst
}
set channel [open $out/swaps.txt]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set applied 0
foreach line $lines {
    if {[string trim $line] eq ""} {
        continue
    }
    # names keep their backslashes, so the line is split, not read as a list
    lassign [split [string trim $line] " "] name from to
    if {![dict exists $cells $name]} {
        error "swaps.txt names $name, which is not in the database"
    }
    set inst [dict get $cells $name]
    if {[[$inst getMaster] getName] ne $from} {
        error "$name is [[$inst getMaster] getName], not $from as swaps.txt says"
    }
    set master [[ord::get_db] findMaster $to]
    if {$master eq "NULL"} {
        error "no master $to for $name"
    }
    $inst swapMaster $master
    incr applied
}

# The stage's last flavor rounds are for hold, and a hold swap to a slower
# flavor can take setup back under its margin: run 20's ECO 2 stage ended at
# -24.0 ps (fill_way[2]_reg/D) after 8 rounds for setup and 8 for hold, and
# two more rounds for setup, each swap kept only where hold keeps its margin
# at the cell, met it. So setup rounds run again here, on the stage's
# extracted parasitics (a swap changes no wire), until none is left to make.
# Their swaps are written to finish_swaps.txt.
set ::clock_tree_built 1
read_timing_views
set_parasitics_model
foreach corner $corners {
    read_spef -corner $corner $out/$design.spef
}
read_constraints
source flow/flavors.tcl
proc keeps_flavor {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}
set before {}
foreach inst [$block getInsts] {
    dict set before $inst [[$inst getMaster] getName]
}
puts "before the last setup rounds:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
for {set round 0} {$round < 8 && [swap_round max {R L SL} $repair_setup_margin $repair_hold_margin keeps_flavor]} {incr round} {}

# Hold at the registers
# The stage's hold swaps leave registers in their flavor, and a hold path
# whose other cells are all in the slowest flavor keeps its miss. Run 24's
# B0 missed hold by 0.4 ps at u_lru.g_set[237].right_bit_reg/SI, on A0's
# path from u_fill.entry_addr[2]_reg through the delay cell hold12560
# (HB4xp67 in R), because B0's two new flip-flops joined the capture
# register's clock leaf and its clock came 1.7 ps later. So a register at
# either end of a path under the hold margin may take another flavor, which
# has the same layout: the launching register the next slower one (a longer
# clock-to-output delay), or else the capturing register another one whose
# hold requirement at that pin is smaller (SDFHx1 at FF: SI's hold is 3.0 to
# 24.3 ps in R, 1.7 to 12.3 ps in L). A swap is kept only where the path's
# hold slack rises and setup and hold at every data pin of the register keep
# their margins (or, where already under one, get no worse). A clock pin's
# load differs by 0.02 fF between flavors (Liberty, SDFHx1 at FF), so the
# clock tree sees no change.
proc pin_slacks {name} {
    set slacks {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name eq "CLK" || [get_property $pin direction] ni {input output}} {
            continue
        }
        dict set slacks $pin_name [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    return $slacks
}
proc slack_ok {before after margin} {
    expr {$after eq "INF" || ($before ne "INF" && $after >= min($before, $margin)) || ($before eq "INF" && $after >= $margin)}
}
# Swaps register NAME to FLAVOR and keeps the swap where the hold slack at
# ENDPOINT rises above SLACK and every data pin keeps its margins; returns
# "" when kept, else why not.
proc try_register_flavor {name flavor endpoint slack} {
    set inst [$::block findInst $name]
    set old [[$inst getMaster] getName]
    set pins_before [pin_slacks $name]
    if {![swap_flavor $inst $flavor]} {
        return "no $flavor flavor of $old"
    }
    set hold_after [get_property [get_pins $endpoint] slack_min]
    set why ""
    if {$hold_after eq "INF" || $hold_after <= $slack} {
        append why ", hold at $endpoint $slack to $hold_after ps"
    }
    dict for {pin after} [pin_slacks $name] {
        lassign [dict get $pins_before $pin] setup_before hold_before
        lassign $after setup_after hold_after_pin
        if {![slack_ok $setup_before $setup_after $::repair_setup_margin]} {
            append why ", setup at $pin $setup_before to $setup_after ps"
        }
        if {![slack_ok $hold_before $hold_after_pin $::repair_hold_margin]} {
            append why ", hold at $pin $hold_before to $hold_after_pin ps"
        }
    }
    if {$why ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $old]
        return "$flavor: [string range $why 2 end]"
    }
    return ""
}
set register_swaps {}
set register_kept {}
# Each try updates the timing; the worst endpoints of a round are tried
# first, and at most this many of them.
set register_hold_endpoints 50
for {set round 0} {$round < 4} {incr round} {
    # paths are read as names first: a swap invalidates the timer's paths
    set misses {}
    foreach path [find_timing_paths -path_delay min -group_path_count 500 -slack_max $repair_hold_margin] {
        set start [get_property $path startpoint]
        set end_pin [get_property $path endpoint]
        if {[get_property $start is_port] || [get_property $end_pin is_port]} {
            continue
        }
        # database names, which keep the escapes that the timer's queries need
        set launch [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName]
        set capture [[sta::sta_to_db_inst [get_cells -of_objects $end_pin]] getName]
        lappend misses [list $launch $capture $capture/[get_property $end_pin lib_pin_name] [get_property $path slack]]
    }
    set swapped 0
    set tried {}
    foreach miss $misses {
        lassign $miss launch capture endpoint slack
        # an endpoint is tried once a round, one that found no swap never again
        if {[dict exists $tried $endpoint] || [dict exists $register_kept $endpoint]} {
            continue
        }
        dict set tried $endpoint 1
        if {[dict size $tried] > $register_hold_endpoints} {
            break
        }
        set slack [get_property [get_pins $endpoint] slack_min]
        if {$slack eq "INF" || $slack >= $::repair_hold_margin} {
            continue
        }
        set whys {}
        set done ""
        foreach {name flavors} [list $launch {SL L R} $capture {R L SL}] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![keeps_flavor $inst]} {
                continue
            }
            set old [[$inst getMaster] getName]
            set own [lsearch $flavors [flavor_of $old]]
            # the launching register only slower, the capturing one any other
            set choices [expr {$name eq $launch ? [lrange $flavors [expr {$own + 1}] [expr {$own + 1}]] \
                : [lsearch -all -inline -not -exact $flavors [flavor_of $old]]}]
            if {![llength $choices]} {
                lappend whys "$name: $old, no slower flavor"
                continue
            }
            foreach flavor $choices {
                set why [try_register_flavor $name $flavor $endpoint $slack]
                if {$why eq ""} {
                    set done "$name $old [[$inst getMaster] getName]"
                    break
                }
                lappend whys "$name $why"
            }
            if {$done ne ""} {
                break
            }
        }
        if {$done ne ""} {
            lappend register_swaps [format "%s (hold at %s %.1f to %.1f ps)" $done $endpoint $slack [get_property [get_pins $endpoint] slack_min]]
            dict unset register_kept $endpoint
            incr swapped
        } else {
            dict set register_kept $endpoint [format "%.1f ps: %s" $slack [join $whys "; "]]
        }
    }
    if {!$swapped} {
        break
    }
}
set under [llength [find_timing_paths -path_delay min -group_path_count 500 -slack_max $repair_hold_margin]]
puts "hold paths under the margin of $repair_hold_margin ps: [llength $register_swaps] register flavor swaps,\
    [dict size $register_kept] endpoints tried and left, $under endpoints under the margin after them"
foreach line $register_swaps {
    puts "  swapped: $line"
}
dict for {endpoint why} $register_kept {
    puts "  left: $endpoint $why"
}
set added {}
dict for {inst master} $before {
    if {[[$inst getMaster] getName] ne $master} {
        lappend added "[$inst getName] $master [[$inst getMaster] getName]"
    }
}
set channel [open $out/finish_swaps.txt w]
puts -nonewline $channel [join [lmap line $added {string cat $line "\n"}] ""]
close $channel
puts "last setup rounds and register hold swaps: [llength $added] flavor swaps (finish_swaps.txt)"
foreach line $added {
    puts "  $line"
}
# The worst slack is read from the worst path: once pins' slacks have been
# queried, report_worst_slack read -1,819.1 ps on A0's database, where the
# worst path, also read afresh in a new session, had +7.4 ps.
puts "after the last setup rounds and register hold swaps, worst path slack: setup [format %.1f [get_property [lindex [find_timing_paths -path_delay max] 0] slack]] ps,\
    hold [format %.1f [get_property [lindex [find_timing_paths -path_delay min] 0] slack]] ps"
incr applied [llength $added]

foreach inst [$block getInsts] {
    if {[$block findInst [$inst getName]] ne $inst} {
        error "instance [$inst getName] is lost to the name lookup"
    }
}
write_db $out/$design.odb
write_def $out/$design.def
puts "$applied flavor swaps applied to $out/$design.odb"
