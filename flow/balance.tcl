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
set channel [open $out/swaps.txt w]
puts $channel [join $swaps "\n"]
close $channel
save_stage balance
