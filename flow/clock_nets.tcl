# The nets of the clock trees, for the tree stage's split and the repair
# stage's clock-path slew.

# the clock network's nets from the clock ports down, through buffers,
# inverters and the clock pins of clock gates, as STA nets
proc clock_tree_nets {} {
    set nets {}
    set frontier {}
    foreach port {clk_core clk_fabric} {
        set net [[[ord::get_db_block] findBTerm $port] getNet]
        lappend frontier [get_nets [$net getName]]
    }
    set seen {}
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set name [get_full_name $net]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            lappend nets $net
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
                    continue
                }
                if {[string match ICG* $master] && [get_property $pin lib_pin_name] ne "CLK"} {
                    continue
                }
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    set below [get_nets -quiet -of_objects $output]
                    if {[llength $below]} {
                        lappend next $below
                    }
                }
            }
        }
        set frontier $next
    }
    return $nets
}

proc clock_net_worst_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}
