source flow/session.tcl
open_stage chains
set block [ord::get_db_block]
set out build/cts
file mkdir $out

# SRAM clock pins
# The tree builder would give the eight SRAMs a macro tree of their own and
# clock them ahead of the registers. Their pins leave the clock net now and
# join the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] eq "NULL"} {
        error "[$inst getName]/clk is on no net"
    }
    lappend sram_clock_pins $iterm
    $iterm disconnect
}

# register trees, both clocks in one run
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load

# The clock port above a net, through tree buffers only, or "" behind a gate.
proc tree_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Each SRAM gets a clock buffer of its own, driven from the net that feeds
# the ungated core leaf nearest its clock pin, so that it is clocked with
# the registers around it. On the leaf itself, the SRAM pin's load slowed
# the leaf's other 30 pins past the clock slew limit (run 07).
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set registers 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
            incr registers
        }
    }
    if {$registers && [tree_port $net] eq "clk_core"} {
        lappend leaves $inst
    }
}
if {![llength $leaves]} {
    error "no ungated leaf of the clk_core tree found"
}
set dbu [$block getDbUnitsPerMicron]
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach iterm $sram_clock_pins {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set sram [$iterm getInst]
    regsub -all {[^A-Za-z0-9_]} [$sram getName] _ name
    set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$name]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    # beside the pin, on the side that the pin faces
    set box [$sram getBBox]
    set offset [expr {round($sram_clock_buffer_gap * $dbu)}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set buffer_x [expr {[$box xMin] - $offset - [$sram_buffer_master getWidth]}]
    } else {
        set buffer_x [expr {[$box xMax] + $offset}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s/clk on %s from the input of %s, %.1f um away" [$sram getName] [$buffer getName] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# registers on a trunk (flow/clock_trunks.tcl)
source flow/clock_trunks.tcl

# tree balance
# The fabric tree is much smaller than the core tree. Buffers at its root
# delay it to the core tree's mean arrival, so that the registers that cross
# between the domains see both clocks within the plan's 30 ps.
set ::clock_tree_built 1
read_constraints

# nets of the trees over the clock-path slew (flow/clock_split.tcl)
source flow/clock_split.tcl

estimate_parasitics -placement
set fabric_net [[$block findBTerm clk_fabric] getNet]
set root [[$block findBTerm clk_fabric] getBBox]
set dbu [$block getDbUnitsPerMicron]
set root_x [expr {([$root xMin] + [$root xMax]) / 2.0 / $dbu}]
set root_y [expr {[$root yMax] / double($dbu) + 2.0}]
set inserted 0
set step ""
set previous ""
while {1} {
    set core_arrival [mean_clock_arrival clk_core slow]
    set fabric_arrival [mean_clock_arrival clk_fabric slow]
    set gap [expr {$core_arrival - $fabric_arrival}]
    if {$previous ne ""} {
        set step [expr {$fabric_arrival - $previous}]
    }
    puts [format "clk_core %.1f ps, clk_fabric %.1f ps, gap %.1f ps" $core_arrival $fabric_arrival $gap]
    if {$gap <= 0 || ($step ne "" && $gap < $step / 2.0)} {
        break
    }
    if {$inserted >= $clock_balance_limit} {
        error "clk_fabric is still $gap ps early after $inserted delay buffers"
    }
    incr inserted
    set previous $fabric_arrival
    insert_buffer -net [$fabric_net getName] -buffer_cell $clock_delay_buffer \
        -buffer_name fabric_delay_$inserted -net_name clk_fabric_delayed_$inserted \
        -location [list $root_x $root_y]
    estimate_parasitics -placement
}
puts "$inserted delay buffers at the clk_fabric root"

# leaf slew
# A leaf driver whose sinks see more than clock_leaf_slew at SS takes the
# next larger clock buffer, up to the largest; sizing a leaf up makes it
# earlier by a few ps, which the repair below sees.
set upsized 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set size [lsearch $clock_buffers $master]
    if {$size < 0 || [[$inst findITerm Y] getNet] eq "NULL"
        || [[[$inst findITerm Y] getNet] getSigType] ne "CLOCK"} {
        continue
    }
    set worst 0.0
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    foreach sink [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $sink slew_max])}]
    }
    if {$worst <= $clock_leaf_slew} {
        continue
    }
    if {$size + 1 >= [llength $clock_buffers]} {
        puts [format "%s (%s) drives %.1f ps and is the largest clock buffer" [$inst getName] $master $worst]
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffers [expr {$size + 1}]]]
    incr upsized
    puts [format "%s %s -> %s, %.1f ps at its sinks" [$inst getName] $master [lindex $clock_buffers [expr {$size + 1}]] $worst]
}
puts "$upsized clock buffers sized up for leaf slew"
estimate_parasitics -placement
detailed_placement

# repair after the tree, with propagated clocks and port budgets at the
# registers' mean arrival
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

repair_hold
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_constraints cts
estimate_parasitics -placement
save_stage cts
report_stage cts
report_clock_latency -digits 1 > $out/clock_latency.rpt
report_clock_skew -digits 1 > $out/clock_skew.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $out/hold_fast.rpt
report_worst_slack -min -digits 1 >> $out/summary.rpt
