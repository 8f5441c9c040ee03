# Registers of each clock tree and the registers at both ends of the paths
# between the two trees, for make check-clocks and the balance stage. The
# caller has loaded one corner, as sign-off does.

# Each register's arrival is taken midway between its early and late
# arrival, so that the derates and the source latency window of clk_fabric
# cancel and the tree's own insertion delay remains.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc register_of {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    return [expr {$slash < 0 ? "" : [string range $name 0 $slash-1]}]
}

# registers of a clock, SRAMs aside, by name with their clock pins
proc clock_registers {clock} {
    set registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [register_of $pin]
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $::macro_masters} {
            dict set registers $name $pin
        }
    }
    return $registers
}

# Returns the core and the fabric registers, sorted by name, that sit at the
# two ends of a path between the trees; core and fabric are dicts of
# clock_registers.
proc crossing_registers {core fabric} {
    set core_side {}
    set fabric_side {}
    foreach pin [all_registers -clock clk_fabric -edge_triggered -data_pins] {
        set fabric_register [register_of $pin]
        if {![dict exists $fabric $fabric_register]} {
            continue
        }
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            set name [register_of $start]
            if {[dict exists $core $name]} {
                dict set core_side $name 1
                dict set fabric_side $fabric_register 1
            }
        }
    }
    foreach pin [all_registers -clock clk_fabric -edge_triggered -output_pins] {
        set fabric_register [register_of $pin]
        if {![dict exists $fabric $fabric_register]} {
            continue
        }
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
            set name [register_of $end]
            if {[dict exists $core $name]} {
                dict set core_side $name 1
                dict set fabric_side $fabric_register 1
            }
        }
    }
    return [list [lsort [dict keys $core_side]] [lsort [dict keys $fabric_side]]]
}
