# Writes an ECO level's database: the routed database that the ECO stage
# wrote before its extraction, as flow/eco_fix.sh left it (routed.odb),
# with the flavor swaps that it then made on extracted parasitics
# (swaps.txt, one "instance from to" line each). The extraction rewrites
# every wire (run 16), and the next ECO stage starts from this database, so
# the swaps are applied here, in a session of its own. A flavor swap keeps
# the layout: no wire changes. The DEF, from which the GDS
# is streamed, is written from the same database.
source flow/session.tcl
set out $::env(ECO_OUT)
read_db $out/routed.odb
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
set added {}
dict for {inst master} $before {
    if {[[$inst getMaster] getName] ne $master} {
        lappend added "[$inst getName] $master [[$inst getMaster] getName]"
    }
}
set channel [open $out/finish_swaps.txt w]
puts -nonewline $channel [join [lmap line $added {string cat $line "\n"}] ""]
close $channel
puts "last setup rounds: [llength $added] flavor swaps (finish_swaps.txt)"
foreach line $added {
    puts "  $line"
}
puts "after the last setup rounds:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
incr applied [llength $added]

foreach inst [$block getInsts] {
    if {[$block findInst [$inst getName]] ne $inst} {
        error "instance [$inst getName] is lost to the name lookup"
    }
}
write_db $out/$design.odb
write_def $out/$design.def
puts "$applied flavor swaps applied to $out/$design.odb"
