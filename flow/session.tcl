source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc read_physical_views {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
}

# The cell libraries go first, so that the constraints are in their ps and fF.
proc read_timing_views {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach file [concat [cell_libs $::corner_lib($corner) $::vts] $::macro_libs] {
            read_liberty -corner $corner $file
        }
    }
}

proc set_parasitics_model {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    foreach layer $::mesh_layers {
        set_layer_rc -layer $layer -resistance $::layer_resistance($layer)
    }
}

proc open_stage {previous} {
    read_db build/$previous/$::design.odb
    read_timing_views
    set_parasitics_model
    set_dont_use $::place_dont_use
    read_constraints
}

# Reads the functional constraints. A query that matches nothing stops the
# stage, where the timer would only warn.
proc read_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::flow_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [flow_QUERY {*}$args]
            if {![llength $found]} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    try {
        read_sdc constraints/$::design.func.sdc
    } finally {
        foreach query $queries {
            rename ::$query {}
            rename ::flow_$query ::$query
        }
    }
}

# An unconstrained endpoint, a port without a delay or a register without a
# clock stops the stage.
proc check_constraints {stage} {
    file mkdir build/$stage
    tee -quiet -variable found {
        check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
    }
    set report [open build/$stage/check_setup.rpt w]
    puts -nonewline $report $found
    close $report
    if {[string trim $found] ne ""} {
        puts $found
        error "check_setup found the problems above"
    }
}

# Reads the routed wires' parasitics into every corner. The port budgets are
# taken at the registers' mean clock arrival when the constraints are read,
# so they are read again once the wires are annotated.
proc read_routed_parasitics {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
    read_constraints
}

proc save_stage {stage} {
    file mkdir build/$stage
    write_db build/$stage/$::design.odb
}

proc report_stage {stage} {
    set out build/$stage
    report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $out/setup_slow.rpt
    report_checks -path_delay max -scenes slow -group_path_count 200 -format end -digits 1 > $out/setup_slow_endpoints.rpt
    report_worst_slack -max -digits 1 > $out/summary.rpt
    report_tns -max -digits 1 >> $out/summary.rpt
    report_check_types -max_slew -max_capacitance -max_fanout >> $out/summary.rpt
    tee -quiet -append -file $out/summary.rpt report_design_area
}

# An unconnected supply pin, and with -grid a floating piece of grid or an
# instance off the grid, stops the stage.
proc check_supplies {{grid ""}} {
    set block [ord::get_db_block]
    set floating {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend floating [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $floating]} {
        error "[llength $floating] supply pins on no net, for example [lrange $floating 0 4]"
    }
    if {$grid eq "-grid"} {
        foreach net [list $::supply_power $::supply_ground] {
            check_power_grid -net $net
        }
    }
}

# Hold is repaired with scan_en free, so that the shift paths from each QN
# to the next SI are repaired with the functional ones. It takes the delay
# cells, which the placer bars with the other fractional sizes, and no SLVT,
# whose share is kept for setup.
proc repair_hold {} {
    unset_case_analysis [get_ports $::scan_enable_port]
    unset_dont_use [get_lib_cells $::hold_cells]
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    repair_timing -hold -hold_margin $::hold_margin
    hold_cell_rounds
    unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    set_dont_use [get_lib_cells $::hold_cells]
    set_case_analysis 0 [get_ports $::scan_enable_port]
}

# repair_timing -hold leaves a few endpoints short of its margin in each
# round (RSZ-0064; run 08 routed three shift hops at -0.8 to 0.0 ps). Each
# such endpoint with room for setup gets a delay cell at its pin, for up to
# three rounds of at most hold_fix_round_cells; the stage's detailed
# placement then legalizes them. Pins are kept as objects, since a macro's
# bus pin and an escaped register name need different quoting.
proc hold_cell_rounds {} {
    set cell [lindex [get_lib_cells $::hold_fix_cell] 0]
    for {set round 1} {$round <= 3} {incr round} {
        set endpoints [dict create]
        foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $::hold_margin] {
            set pin [get_property $path endpoint]
            dict set endpoints [get_full_name $pin] $pin
        }
        set inserted 0
        set no_room 0
        dict for {name pin} $endpoints {
            if {$inserted >= $::hold_fix_round_cells} {
                break
            }
            if {[get_property $pin is_port]} {
                continue
            }
            set setup [get_property $pin slack_max]
            if {$setup ne "INF" && $setup < $::hold_fix_setup_room} {
                incr no_room
                continue
            }
            while {[[ord::get_db_block] findInst hold_fix_[incr ::hold_fix_count]] ne "NULL"} {}
            incr inserted
            insert_buffer -load_pins $pin -buffer_cell $cell \
                -buffer_name hold_fix_$::hold_fix_count -net_name hold_fix_net_$::hold_fix_count
        }
        puts "hold cell round $round: [dict size $endpoints] endpoints under $::hold_margin ps, $inserted delay cells, $no_room without setup room"
        if {!$inserted} {
            break
        }
    }
}

# Applies a list of flavor swaps, one "instance old new" a line, to the open
# database; a line that does not match it stops the stage.
proc apply_swaps {file} {
    set block [ord::get_db_block]
    set channel [open $file]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {$line eq ""} {
            continue
        }
        # split on blanks, since a database name keeps its escaped brackets
        lassign [regexp -all -inline {\S+} $line] name old new
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
            error "swap $line does not match the routed database"
        }
        $inst swapMaster [[ord::get_db] findMaster $new]
    }
    close $channel
}
