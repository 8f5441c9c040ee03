fconfigure stdout -buffering line
source flow/session.tcl
set ::clock_tree_built 1
# Cones are followed by recursion, deeper than Tcl's default allows.
interp recursionlimit {} 20000

set level $::env(ECO_LEVEL)
set start $::env(ECO_START)
set start_chains $::env(ECO_START_CHAINS)
set netlist build/$level/synth/$design.v
# A trial (ECO_TRIAL=1) writes to ECO_OUT and stops once the new logic is
# copied, clocked and chained, before sizing and routing: it counts a patch's
# cells on any database of the flow from the tree on, in minutes.
set trial [expr {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)}]
# With ECO_STOP=route the stage stops before detailed routing, after the
# incremental global route of the legalized cells, and reports its timing
# there, so that a change is judged at global route.
set stop_before_route [expr {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "route"}]
set out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "build/$level/final"}]
file mkdir $out

read_db $start
read_timing_views
set_parasitics_model
set_dont_use $place_dont_use
read_constraints
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/eco_route.tcl

# The start database's wires, extracted as sign-off extracts them by
# flow/eco_extract.tcl in a session of its own, give the parasitics of every
# net that the ECO leaves alone (see Hold below).
set start_spef [expr {[info exists ::env(ECO_START_SPEF)] ? $::env(ECO_START_SPEF) : ""}]
if {!$trial && ![file exists $start_spef]} {
    error "no extracted parasitics of the start database (ECO_START_SPEF '$start_spef')"
}


# The database's table of instance names loses entries during the stage
# (see Name lookup below). An instance renamed and named back is entered
# again; a lost net stops the stage.
proc relink_names {} {
    set relinked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$::block findInst $name] ne $inst} {
            $inst rename ${name}__relink
            $inst rename $name
            if {[$::block findInst $name] ne $inst} {
                error "instance $name stays lost to the name lookup"
            }
            lappend relinked $name
        }
    }
    foreach net [$::block getNets] {
        if {[$::block findNet [$net getName]] ne $net} {
            error "net [$net getName] is lost to the name lookup"
        }
    }
    return $relinked
}
set relinked {}

# Copies a SPEF with only the named nets (a dict of database names).
proc filter_spef {from to keep} {
    set in [open $from]
    set outfile [open $to w]
    set names {}
    set section header
    set copy 1
    while {[gets $in line] >= 0} {
        if {[string match {\*NAME_MAP*} $line]} {
            set section map
        } elseif {[string match {\*PORTS*} $line] || [string match {\*D_NET *} $line]} {
            set section nets
        }
        if {$section eq "map"} {
            if {[regexp {^(\*[0-9]+) (.*)$} $line -> index name]} {
                dict set names $index $name
            }
            puts $outfile $line
            continue
        }
        if {[string match {\*D_NET *} $line]} {
            set index [lindex $line 1]
            set name [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
            # The SPEF escapes dots and brackets; the database escapes the
            # brackets of its own escaped names only.
            set name [string map {\\. .} $name]
            set copy [expr {[dict exists $keep $name] || [dict exists $keep [string map {\\[ [ \\] ]} $name]]}]
        }
        if {$copy || $section eq "header"} {
            puts $outfile $line
        }
        if {[string match {\*END*} $line]} {
            set copy 1
            set section between
        }
    }
    close $in
    close $outfile
}

# cell classes
proc cell_family {master} {
    if {[regexp {^(.*?)(x[0-9]+(p[0-9]+)?|xp[0-9]+)f?_ASAP7_75t_(R|L|SL)$} $master -> family]} {
        # synthesis maps a wide inverter to the clock inverter
        if {$family eq "CKINVDC"} {
            return INV
        }
        return $family
    }
    return $master
}

proc is_register {master} {
    regexp {^(DFF|SDF)} [cell_family $master]
}

proc is_buffer {master} {
    regexp {^(BUF|HB[0-9])$} [cell_family $master]
}

proc is_macro {master} {
    expr {$master in $::macro_masters}
}

proc output_pins {master} {
    if {![info exists ::outputs_of($master)]} {
        set pins {}
        foreach mterm [[$::db findMaster $master] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} {
                lappend pins [$mterm getName]
            }
        }
        set ::outputs_of($master) $pins
    }
    return $::outputs_of($master)
}

# Signatures
# Each net gets a number that stands for its function of register outputs,
# macro outputs, clock gates and ports. Buffers and inverter pairs are
# transparent and sizes and Vt are dropped, so that the repaired database
# and the synthesized netlist give equal numbers to equal logic. Only pins
# that the cell's function makes interchangeable are sorted.
set signature_count 0

proc intern {key} {
    if {![info exists ::signature_of($key)]} {
        set ::signature_of($key) [incr ::signature_count]
        set ::key_of($::signature_count) $key
    }
    return $::signature_of($key)
}

proc source_signature {master inst pin} {
    if {[is_register $master] || [is_macro $master]} {
        return [intern "source $inst $pin"]
    }
    switch -glob -- [cell_family $master] {
        ICG* { return [intern "clock gate $inst"] }
        TIEHI* { return [intern 1] }
        TIELO* { return [intern 0] }
    }
    return ""
}

proc gate_signature {master pin inputs} {
    set family [cell_family $master]
    if {[is_buffer $master]} {
        return [lindex $inputs 1]
    }
    if {$family eq "INV"} {
        set input [lindex $inputs 1]
        if {[string match "INV *" $::key_of($input)]} {
            return [lindex $::key_of($input) 1]
        }
        return [intern "INV $input"]
    }
    if {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)[0-9]*$} $family]} {
        set canonical [lsort -integer [dict values $inputs]]
    } elseif {[regexp {^(AO|OA|AOI|OAI)[0-9]+$} $family]} {
        set groups {}
        dict for {name signature} $inputs {
            dict lappend groups [string index $name 0] $signature
        }
        set canonical [lsort [lmap group [dict values $groups] {lsort -integer $group}]]
    } else {
        set canonical [lsort -stride 2 -index 0 $inputs]
    }
    return [intern "$family $pin $canonical"]
}

# database side
proc db_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc db_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc db_signature {net} {
    set id [$net getId]
    if {[info exists ::db_signature_of($id)]} {
        return $::db_signature_of($id)
    }
    if {[info exists ::db_visiting($id)]} {
        error "combinational loop through net [$net getName]"
    }
    set ::db_visiting($id) 1
    set signature ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set signature [intern "port [$bterm getName]"]
        }
    }
    if {$signature eq ""} {
        set driver [db_driver $net]
        if {$driver eq ""} {
            set signature [intern "undriven [$net getName]"]
        } else {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set pin [[$driver getMTerm] getName]
            set signature [source_signature $master [$inst getName] $pin]
            if {$signature eq ""} {
                set inputs {}
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set input [$iterm getNet]
                    if {$input eq "NULL"} {
                        set input_signature [intern "unconnected [$inst getName] [[$iterm getMTerm] getName]"]
                    } else {
                        set input_signature [db_signature $input]
                    }
                    lappend inputs [[$iterm getMTerm] getName] $input_signature
                }
                set signature [gate_signature $master $pin $inputs]
            }
        }
    }
    unset ::db_visiting($id)
    set ::db_signature_of($id) $signature
    return $signature
}

# new netlist side
# Escaped names lose their backslash and keep their brackets escaped, as the
# database stores them. Port bits keep their plain brackets.
proc db_name {name} {
    if {[string index $name 0] eq "\\"} {
        return [string map {[ \\[ ] \\]} [string trim [string range $name 1 end]]]
    }
    return $name
}

set channel [open $netlist]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text {} text
set new_registers {}
set new_gates {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction - msb lsb name]} {
        if {$msb eq ""} {
            set new_port($name) $direction
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                set new_port($name\[$bit\]) $direction
            }
        }
        continue
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target value]} {
        set new_alias($target) $value
        continue
    }
    if {![regexp {^(\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> master name body] || [$db findMaster $master] eq "NULL"} {
        continue
    }
    # Gates take a mark, so that their names never meet those of the
    # database's flip-flops.
    set name [db_name $name]
    if {![is_register $master] && ![is_macro $master] && ![string match ICG* [cell_family $master]]} {
        set name ~$name
    }
    set new_master($name) $master
    set outputs [output_pins $master]
    set new_pins($name) {}
    foreach {- pin connection} [regexp -all -inline {\.(\w+)\(\s*(\{[^\}]*\}|\\\S+\s|[^()\s]*)\s*\)} $body] {
        set connection [string trim $connection]
        if {[string index $connection 0] eq "\{"} {
            # a bus pin, highest bit first
            set nets [lmap net [split [string trim $connection "{} "] ","] {string trim $net}]
            set bits {}
            set bit [llength $nets]
            foreach net $nets {
                lappend bits "$pin\[[incr bit -1]\]" $net
            }
        } else {
            set bits [list $pin $connection]
        }
        foreach {bit net} $bits {
            if {$net eq ""} {
                continue
            }
            if {[regexp {^[0-9]+'h} $net] && ![regexp {^1'h[01]$} $net]} {
                error "$name/$bit: constant $net is wider than one bit"
            }
            lappend new_pins($name) $bit $net
            if {$bit in $outputs} {
                set new_driver($net) [list $name $bit]
            } else {
                lappend new_loads($net) [list $name $bit]
            }
        }
    }
    if {[is_register $master]} {
        lappend new_registers $name
    }
}
unset text
puts "[array size new_master] cells and [llength $new_registers] flip-flops in $netlist"

proc new_signature {net} {
    if {[info exists ::new_signature_of($net)]} {
        return $::new_signature_of($net)
    }
    if {[info exists ::new_visiting($net)]} {
        error "combinational loop through $net in the new netlist"
    }
    set ::new_visiting($net) 1
    if {[regexp {^1'h([01])$} $net -> value]} {
        set signature [intern $value]
    } elseif {[info exists ::new_alias($net)]} {
        set signature [new_signature $::new_alias($net)]
    } elseif {[info exists ::new_driver($net)]} {
        lassign $::new_driver($net) inst pin
        set master $::new_master($inst)
        set signature [source_signature $master $inst $pin]
        if {$signature eq ""} {
            set outputs [output_pins $master]
            set inputs {}
            foreach {name input} $::new_pins($inst) {
                if {$name ni $outputs} {
                    lappend inputs $name [new_signature $input]
                }
            }
            set signature [gate_signature $master $pin $inputs]
        }
    } elseif {[info exists ::new_port($net)] && $::new_port($net) eq "input"} {
        set signature [intern "port $net"]
    } else {
        set signature [intern "undriven new $net"]
    }
    unset ::new_visiting($net)
    set ::new_signature_of($net) $signature
    return $signature
}

proc new_pin_net {inst pin} {
    foreach {name net} $::new_pins($inst) {
        if {$name eq $pin} {
            return $net
        }
    }
    return ""
}

# database nets by signature
# For each signature the net nearest its source is kept: the driver's own
# net rather than a buffered copy, and an input port's buffered net rather
# than the port itself. Constants and clocks are never taken over. Every
# edit of the logic calls for a new index.
proc index_database {} {
    foreach table {db_signature_of db_net_of db_inverse_of db_word_of db_word_net realized realized_net} {
        array unset ::$table
    }
    set rank_of {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set signature [db_signature $net]
        if {$::key_of($signature) in {0 1}} {
            continue
        }
        set driver [db_driver $net]
        if {[llength [$net getBTerms]] && $driver eq ""} {
            set rank 2
        } elseif {$driver ne "" && [is_buffer [[[$driver getInst] getMaster] getName]]} {
            set input [[[$driver getInst] findITerm A] getNet]
            set rank [expr {[llength [$input getBTerms]] ? 1 : 3}]
        } else {
            set rank 0
        }
        if {![info exists ::db_net_of($signature)] || $rank < [dict get $rank_of $signature]} {
            set ::db_net_of($signature) $net
            dict set rank_of $signature $rank
        }
    }
}

# support of a net: the sources that its cone reaches, or the endpoints that
# its fanout reaches
proc source_keys {signature} {
    set key $::key_of($signature)
    if {[regexp {^(source|port|clock gate|undriven|unconnected)} $key] || $key in {0 1}} {
        return [list $key]
    }
    if {[info exists ::support_of($signature)]} {
        return $::support_of($signature)
    }
    set support {}
    foreach part [lrange $key 2 end] {
        foreach input $part {
            lappend support {*}[source_keys $input]
        }
    }
    if {[lindex $key 0] eq "INV"} {
        set support [source_keys [lindex $key 1]]
    }
    set ::support_of($signature) [lsort -unique $support]
    return $::support_of($signature)
}

proc new_fanout {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net] || ![info exists ::new_loads($net)]} {
            continue
        }
        dict set seen $net 1
        foreach load $::new_loads($net) {
            lassign $load inst pin
            if {[string index $inst 0] ne "~"} {
                lappend found "$inst $pin"
                continue
            }
            foreach output [output_pins $::new_master($inst)] {
                set next [new_pin_net $inst $output]
                if {$next ne ""} {
                    lappend nets $next
                }
            }
        }
        if {[info exists ::new_port($net)] && $::new_port($net) eq "output"} {
            lappend found "port $net"
        }
    }
    return [lsort -unique $found]
}

proc db_fanout {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found "port [$bterm getName]"
            }
        }
        foreach iterm [db_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[is_register $master] || [is_macro $master] || [string match ICG* [cell_family $master]]} {
                if {$pin ni {SI SE}} {
                    lappend found "[$inst getName] $pin"
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Unnamed flip-flops are paired where their D support and their fanout are
# the same on both sides.
proc rename_new_cell {from to} {
    set ::new_master($to) $::new_master($from)
    set ::new_pins($to) $::new_pins($from)
    unset ::new_master($from) ::new_pins($from)
    foreach {pin net} $::new_pins($to) {
        if {[info exists ::new_driver($net)] && [lindex $::new_driver($net) 0] eq $from} {
            set ::new_driver($net) [list $to $pin]
        }
        if {[info exists ::new_loads($net)]} {
            set ::new_loads($net) [lmap load $::new_loads($net) {
                expr {[lindex $load 0] eq $from ? [list $to [lindex $load 1]] : $load}
            }]
        }
    }
    set index [lsearch -exact $::new_registers $from]
    set ::new_registers [lreplace $::new_registers $index $index $to]
}

proc unnamed_key {support fanout} {
    set support [lsort -unique [lmap key $support {regsub {^source _[0-9]+_ } $key {source unnamed }}]]
    set fanout [lsort -unique [lmap key $fanout {regsub {^_[0-9]+_ } $key {unnamed }}]]
    return [list $support $fanout]
}

set db_registers {}
foreach inst [$block getInsts] {
    if {[is_register [[$inst getMaster] getName]]} {
        dict set db_registers [$inst getName] $inst
    }
}

# Renamed registers
# A patch that gives a register a new name lists it in eco/LEVEL.renames, one
# line each: the register's name in the patched RTL and its name in the start
# database, both as bases without the bit and the _reg suffix. The new
# netlist's flip-flops of that base take the database's names, so that their
# logic is compared and kept rather than copied. A listed base that matches
# no flip-flop on either side stops the stage.
set renames_file eco/$level.renames
if {[file exists $renames_file]} {
    set channel [open $renames_file]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 2} {
            error "$renames_file: cannot read the line '$line'"
        }
        lassign $line from to
        set count 0
        foreach name $new_registers {
            if {[string first "$from\\\[" $name] != 0 && $name ne "${from}_reg"} {
                continue
            }
            set target $to[string range $name [string length $from] end]
            if {![dict exists $db_registers $target]} {
                error "$renames_file: $name has no flip-flop $target in the start database"
            }
            rename_new_cell $name $target
            puts "renamed flip-flop $name of the new netlist is $target"
            incr count
        }
        if {$count == 0} {
            error "$renames_file: no flip-flop of the new netlist is named $from"
        }
    }
    close $channel
}

set new_register_set {}
foreach name $new_registers {
    dict set new_register_set $name 1
}
set unnamed_new [lmap name $new_registers {
    expr {[string match _* $name] && ![dict exists $db_registers $name] ? $name : [continue]}
}]
set unnamed_db [lmap name [dict keys $db_registers] {
    expr {[string match _* $name] && ![dict exists $new_register_set $name] ? $name : [continue]}
}]
set by_support {}
foreach name $unnamed_db {
    set inst [dict get $db_registers $name]
    set fanout [db_fanout [[$inst findITerm QN] getNet]]
    set support [source_keys [db_signature [[$inst findITerm D] getNet]]]
    dict lappend by_support [unnamed_key $support $fanout] $name
}
foreach name $unnamed_new {
    set fanout [new_fanout [new_pin_net $name QN]]
    set support [source_keys [new_signature [new_pin_net $name D]]]
    set key [unnamed_key $support $fanout]
    if {[dict exists $by_support $key] && [llength [dict get $by_support $key]] == 1} {
        set match [dict get $by_support $key]
        rename_new_cell $name $match
        dict unset by_support $key
        puts "unnamed flip-flop $name of the new netlist is $match"
    }
}
array unset new_signature_of
array unset support_of
set new_register_set {}
foreach name $new_registers {
    dict set new_register_set $name 1
}

# Endpoints
# A flip-flop's D, a clock gate's enables, a macro's inputs and an output
# port are compared. Scan outputs are left out: the netlist ties them, and
# the chains drive them in the layout.
set added_registers [lmap name $new_registers {
    expr {[dict exists $db_registers $name] ? [continue] : $name}
}]
set removed_registers [lmap name [dict keys $db_registers] {
    expr {[dict exists $new_register_set $name] ? [continue] : $name}
}]

proc endpoint_list {} {
    set endpoints {}
    foreach name $::new_registers {
        if {[dict exists $::db_registers $name]} {
            set inst [dict get $::db_registers $name]
            lappend endpoints [list pin $name D [new_pin_net $name D] [[$inst findITerm D] getNet]]
        }
    }
    foreach name [lsort [array names ::new_master]] {
        set master $::new_master($name)
        if {![is_macro $master] && ![string match ICG* [cell_family $master]]} {
            continue
        }
        set inst [inst_named $name]
        if {$inst eq "NULL"} {
            error "$name of the new netlist is not in the database"
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $pin in {clk CLK}} {
                continue
            }
            lappend endpoints [list pin $name $pin [new_pin_net $name $pin] [$iterm getNet]]
        }
    }
    foreach port [lsort [array names ::new_port]] {
        if {$::new_port($port) ne "output" || [string match scan_out* $port]} {
            continue
        }
        set bterm [$::block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "port $port of the new netlist is not in the database"
        }
        lappend endpoints [list port $port "" $port [$bterm getNet]]
    }
    return $endpoints
}

# an unconnected pin has a signature of its own
proc new_endpoint_signature {net} {
    expr {$net eq "" ? [intern unconnected] : [new_signature $net]}
}

proc db_endpoint_signature {net} {
    expr {$net eq "NULL" ? [intern unconnected] : [db_signature $net]}
}


# combinational cones, with every source as an input named by its signature
proc is_source {signature} {
    regexp {^(source|port|clock gate|undriven|unconnected)} $::key_of($signature)
}

proc cone_wire {side net} {
    set signature [expr {$side eq "db" ? [db_endpoint_signature $net] : [new_endpoint_signature $net]}]
    if {$::key_of($signature) in {0 1}} {
        return "1'b$::key_of($signature)"
    }
    if {[is_source $signature]} {
        dict set ::cone_sources s$signature 1
        return s$signature
    }
    if {$side eq "db"} {
        set wire g[$net getId]
    } else {
        if {![dict exists $::new_wire_name $net]} {
            dict set ::new_wire_name $net h[dict size $::new_wire_name]
        }
        set wire [dict get $::new_wire_name $net]
    }
    if {![dict exists $::cone_wires $wire]} {
        dict set ::cone_wires $wire 1
        lappend ::cone_pending $net
    }
    return $wire
}

proc cone_cells {side} {
    set lines {}
    set done {}
    while {[llength $::cone_pending]} {
        set ::cone_pending [lassign $::cone_pending net]
        if {$side eq "db"} {
            set inst [[db_driver $net] getInst]
            if {[dict exists $done [$inst getId]]} {
                continue
            }
            dict set done [$inst getId] 1
            set connections {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$iterm isOutputSignal]} {
                    set wire g[[$iterm getNet] getId]
                    dict set ::cone_wires $wire 1
                } else {
                    set wire [cone_wire db [$iterm getNet]]
                }
                lappend connections ".[[$iterm getMTerm] getName]($wire)"
            }
            lappend lines "  [[$inst getMaster] getName] c[$inst getId] ([join $connections {, }]);"
        } else {
            set inst [lindex $::new_driver($net) 0]
            if {[dict exists $done $inst]} {
                continue
            }
            dict set done $inst 1
            set outputs [output_pins $::new_master($inst)]
            set connections {}
            foreach {pin input} $::new_pins($inst) {
                if {$pin in $outputs} {
                    if {![dict exists $::new_wire_name $input]} {
                        dict set ::new_wire_name $input h[dict size $::new_wire_name]
                    }
                    set wire [dict get $::new_wire_name $input]
                    dict set ::cone_wires $wire 1
                } else {
                    set wire [cone_wire new $input]
                }
                lappend connections ".$pin\($wire\)"
            }
            lappend lines "  $::new_master($inst) c[dict size $done] ([join $connections {, }]);"
        }
    }
    return $lines
}

proc write_cones {file endpoints} {
    set ::cone_sources {}
    set ::new_wire_name {}
    set modules {}
    foreach side {db new} module {gold gate} {
        set ::cone_wires {}
        set ::cone_pending {}
        set assigns {}
        set index 0
        foreach endpoint $endpoints {
            lassign $endpoint kind name pin new_net db_net
            set net [expr {$side eq "db" ? $db_net : $new_net}]
            set invert [expr {$side eq "db" && $kind eq "inverse" ? "~" : ""}]
            lappend assigns "  assign e$index = $invert[cone_wire $side $net];"
            incr index
        }
        dict set modules $module [list [cone_cells $side] $assigns [dict keys $::cone_wires]]
    }
    set outputs {}
    for {set index 0} {$index < [llength $endpoints]} {incr index} {
        lappend outputs e$index
    }
    set inputs [dict keys $::cone_sources]
    set channel [open $file w]
    dict for {module parts} $modules {
        lassign $parts cells assigns wires
        puts $channel "module $module ([join [concat $inputs $outputs] {, }]);"
        foreach input $inputs {
            puts $channel "  input $input;"
        }
        foreach output $outputs {
            puts $channel "  output $output;"
        }
        foreach wire $wires {
            puts $channel "  wire $wire;"
        }
        puts $channel [join $cells "\n"]
        puts $channel [join $assigns "\n"]
        puts $channel "endmodule"
    }
    close $channel
}

# Random simulation
# Both sides are simulated with the same random words at every source. An
# endpoint whose words differ has changed. A net of a changed cone whose
# words equal those of a database net is a candidate for that net, which the
# miter below then proves or refutes. Words that are all ones or all zeros
# say little (a wide compare), so those candidates must also have the same
# support.
set word_bits 256
set word_mask [expr {(1 << $word_bits) - 1}]
expr {srand(7)}

proc source_word {signature} {
    if {![info exists ::word_of_source($signature)]} {
        set word 0
        for {set part 0} {$part < $::word_bits / 32} {incr part} {
            set word [expr {($word << 32) | int(rand() * 4294967296.0)}]
        }
        set ::word_of_source($signature) $word
    }
    return $::word_of_source($signature)
}

proc cell_word {master inputs} {
    set family [cell_family $master]
    set values [dict values $inputs]
    switch -regexp -- $family {
        {^(BUF|HB[0-9])$} {
            return [lindex $values 0]
        }
        {^INV$} {
            return [expr {$::word_mask ^ [lindex $values 0]}]
        }
        {^N?AND[0-9]$} {
            set word $::word_mask
            foreach value $values {
                set word [expr {$word & $value}]
            }
        }
        {^N?OR[0-9]$} {
            set word 0
            foreach value $values {
                set word [expr {$word | $value}]
            }
        }
        {^X?(XOR|XNOR)2$} {
            set word [expr {[lindex $values 0] ^ [lindex $values 1]}]
        }
        {^MAJI?$} {
            lassign $values a b c
            set word [expr {($a & $b) | ($a & $c) | ($b & $c)}]
        }
        {^AOI?[0-9]+$} {
            set groups {}
            dict for {pin value} $inputs {
                set group [string index $pin 0]
                dict set groups $group [expr {[dict exists $groups $group] ? [dict get $groups $group] & $value : $value}]
            }
            set word 0
            foreach value [dict values $groups] {
                set word [expr {$word | $value}]
            }
        }
        {^OAI?[0-9]+$} {
            set groups {}
            dict for {pin value} $inputs {
                set group [string index $pin 0]
                dict set groups $group [expr {[dict exists $groups $group] ? [dict get $groups $group] | $value : $value}]
            }
            set word $::word_mask
            foreach value [dict values $groups] {
                set word [expr {$word & $value}]
            }
        }
        default {
            error "no simulation model for $master"
        }
    }
    if {[regexp {^(NAND|NOR|XNOR|MAJI|AOI|OAI)} $family]} {
        set word [expr {$::word_mask ^ $word}]
    }
    return $word
}

proc signature_word {signature} {
    set key $::key_of($signature)
    if {$key eq "0"} {
        return 0
    }
    if {$key eq "1"} {
        return $::word_mask
    }
    if {[is_source $signature]} {
        return [source_word $signature]
    }
    return ""
}

proc db_word {net} {
    if {$net eq "NULL"} {
        return [source_word [intern unconnected]]
    }
    set id [$net getId]
    if {[info exists ::db_word_of($id)]} {
        return $::db_word_of($id)
    }
    set word [signature_word [db_signature $net]]
    if {$word eq ""} {
        set inst [[db_driver $net] getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                dict set inputs [[$iterm getMTerm] getName] [db_word [$iterm getNet]]
            }
        }
        set word [cell_word [[$inst getMaster] getName] $inputs]
        set ::db_word_net($id) $net
    }
    set ::db_word_of($id) $word
    return $word
}

proc new_word {net} {
    if {$net eq ""} {
        return [source_word [intern unconnected]]
    }
    if {[info exists ::new_word_of($net)]} {
        return $::new_word_of($net)
    }
    set word [signature_word [new_signature $net]]
    if {$word eq ""} {
        lassign $::new_driver($net) inst pin
        set outputs [output_pins $::new_master($inst)]
        set inputs {}
        foreach {name input} $::new_pins($inst) {
            if {$name ni $outputs} {
                dict set inputs $name [new_word $input]
            }
        }
        set word [cell_word $::new_master($inst) $inputs]
    }
    set ::new_word_of($net) $word
    return $word
}

proc word_key {word signature} {
    if {$word == 0 || $word == $::word_mask} {
        return [list $word [source_keys $signature]]
    }
    return $word
}

proc simulated_pairs {endpoints} {
    set pairs {}
    set seen {}
    set nets [lmap endpoint $endpoints {lindex $endpoint 3}]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "" || [dict exists $seen $net] || ![info exists ::new_driver($net)]} {
            continue
        }
        dict set seen $net 1
        set signature [new_signature $net]
        if {[info exists ::db_net_of($signature)] || [signature_word $signature] ne ""} {
            continue
        }
        set word [new_word $net]
        set key [word_key $word $signature]
        set inverse [word_key [expr {$::word_mask ^ $word}] $signature]
        if {[dict exists $::db_by_word $key]} {
            lappend pairs [list net $net "" $net [lindex [dict get $::db_by_word $key] 0]]
        } elseif {[dict exists $::db_by_word $inverse]} {
            lappend pairs [list inverse $net "" $net [lindex [dict get $::db_by_word $inverse] 0]]
        }
        set inst [lindex $::new_driver($net) 0]
        set outputs [output_pins $::new_master($inst)]
        foreach {pin input} $::new_pins($inst) {
            if {$pin ni $outputs} {
                lappend nets $input
            }
        }
    }
    return $pairs
}


# The two sides go into one miter, whose comparison outputs ABC's fraig
# turns into constants where it proves them. An endpoint that it neither
# proves nor refutes counts as changed, and a net that it does not prove is
# copied.
proc prove {items} {
    set out $::out
    write_cones $out/cones.v $items
    set script [open $out/cones.ys w]
    foreach file [cell_libs $::synth_corner $::vts] {
        if {![string match *SEQ* $file]} {
            puts $script "read_liberty -ignore_miss_func $file"
        }
    }
    puts $script "read_verilog $out/cones.v"
    puts $script "hierarchy -check"
    puts $script "flatten"
    puts $script "miter -equiv -flatten -make_outcmp gold gate miter"
    puts $script "hierarchy -top miter"
    puts $script "techmap"
    puts $script "opt -fast"
    puts $script "aigmap"
    puts $script "opt_clean"
    puts $script "write_aiger -symbols $out/cones.aig"
    close $script
    if {[catch {exec yosys -q -l $out/cones.log -s $out/cones.ys >@ stdout 2>@ stderr} message]} {
        error "the cones were not written: $message"
    }
    if {[catch {exec yosys-abc -c "read_aiger $out/cones.aig; strash; fraig -C 10000; write_blif $out/cones.blif" > $out/cones_abc.log 2>@ stderr} message]} {
        error "the cone comparison did not run: $message"
    }
    set channel [open $out/cones.blif]
    set blif [read $channel]
    close $channel
    set equal {}
    foreach {- index} [regexp -all -inline -line {^\.names cmp_e(\d+)\n\s*1$} $blif] {
        dict set equal $index 1
    }
    set outputs [llength [regexp -all -inline {cmp_e\d+} [lindex [regexp -inline {\.outputs[^.]*} $blif] 0]]]
    if {$outputs != [llength $items]} {
        error "$outputs comparisons in $out/cones.blif for [llength $items] items"
    }
    set proved {}
    for {set index 0} {$index < [llength $items]} {incr index} {
        lappend proved [dict exists $equal $index]
    }
    return $proved
}

proc take_over {pairs proved} {
    set taken 0
    foreach pair $pairs equal $proved {
        if {!$equal} {
            continue
        }
        set signature [new_signature [lindex $pair 3]]
        if {[lindex $pair 0] eq "inverse"} {
            set ::db_inverse_of($signature) [lindex $pair 4]
        } else {
            set ::db_net_of($signature) [lindex $pair 4]
        }
        incr taken
    }
    return $taken
}

# Endpoints are compared in three steps: equal signatures are equal logic,
# words that differ are changed logic, and the miter decides the rest, since
# synthesis maps the same function to other gates from one run to the next.
# Endpoints that simulate alike but are refuted give a second round of
# pairs, for the nets of their cones.
proc compare_endpoints {endpoints} {
    set candidates {}
    foreach endpoint $endpoints {
        lassign $endpoint kind name pin new_net db_net
        if {[new_endpoint_signature $new_net] != [db_endpoint_signature $db_net]} {
            lappend candidates $endpoint
        }
    }
    set differing {}
    set to_prove {}
    foreach endpoint $candidates {
        lassign $endpoint kind name pin new_net db_net
        if {[new_word $new_net] != [db_word $db_net]} {
            lappend differing $endpoint
        } else {
            lappend to_prove $endpoint
        }
    }

    # database nets by their words, the driver's own net first
    set ::db_by_word {}
    foreach id [array names ::db_word_net] {
        set net $::db_word_net($id)
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set key [word_key $::db_word_of($id) [db_signature $net]]
        set driver [db_driver $net]
        set buffered [is_buffer [[[$driver getInst] getMaster] getName]]
        if {![dict exists $::db_by_word $key] || (!$buffered && [lindex [dict get $::db_by_word $key] 1])} {
            dict set ::db_by_word $key [list $net $buffered]
        }
    }

    set pairs [simulated_pairs $differing]
    set changed $differing
    set reused 0
    set pair_count [llength $pairs]
    if {[llength $to_prove] || [llength $pairs]} {
        set proved [prove [concat $to_prove $pairs]]
        set refuted {}
        foreach endpoint $to_prove equal [lrange $proved 0 [llength $to_prove]-1] {
            if {!$equal} {
                lappend refuted $endpoint
            }
        }
        incr reused [take_over $pairs [lrange $proved [llength $to_prove] end]]
        lappend changed {*}$refuted
        set pairs [simulated_pairs $refuted]
        if {[llength $pairs]} {
            incr pair_count [llength $pairs]
            incr reused [take_over $pairs [prove $pairs]]
        }
    }
    puts "[llength $endpoints] endpoints: [expr {[llength $endpoints] - [llength $candidates]}] of equal gates,\
        [expr {[llength $candidates] - [llength $changed]}] proved unchanged, [llength $changed] changed;\
        $reused of $pair_count nets proved equal to database nets"
    return $changed
}

# start state, for the report

# Instance lookup
# In run 13's B0 trial the database's name lookup (findInst) stopped finding
# a flip-flop that was still in the block once new logic was being copied.
# Every lookup of a cell that must exist falls back to a scan of the block,
# and every census of which cells still exist is a scan, never a series of
# findInst calls. STA objects map to database objects by handle.
proc inst_named {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        foreach candidate [$::block getInsts] {
            if {[$candidate getName] eq $name} {
                return $candidate
            }
        }
    }
    return $inst
}

# every cell other than fill, by name
proc cells_by_name {} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            dict set cells [$inst getName] $inst
        }
    }
    return $cells
}

set start_cells {}
set start_wires {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set start_wires [$net getName] [wire_print [$net getWire]]
    }
}

# the pins of each routed net, to find the nets whose wires must go
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port [$bterm getName]"
    }
    lsort $pins
}

set start_pins {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}

# The global router follows every change from here on.
set_routing_layers -signal [join $signal_route_layers -] -clock [join $clock_route_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Changes
# Every net that gains or loses a pin has its wire taken out before routing.
set touched {}
set added_cells {}
set removed_cells {}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc unique_name {kind name} {
    set base $name
    set count 0
    while {[expr {$kind eq "inst" ? [$::block findInst $name] ne "NULL" || [dict exists $::created_names $name]
                  : [$::block findNet $name] ne "NULL"}]} {
        set name ${base}_[incr count]
    }
    return $name
}

proc create_net {name} {
    set net [odb::dbNet_create $::block [unique_name net $::level\_[db_name [string trimleft $name ~]]]]
    touch $net
    return $net
}

set created_names {}
proc create_cell {master name} {
    dict set ::created_names $name 1
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "$name ($master) could not be created"
    }
    lappend ::added_cells $inst
    return $inst
}

proc connect {iterm net} {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# A net of the new netlist becomes the database net of the same signature,
# or else a copy of its driver whose inputs are found in the same way.
set forbidden {}
set eco_inverter INVx1_ASAP7_75t_R
proc realize {net} {
    set signature [new_signature $net]
    if {[info exists ::db_net_of($signature)] && ![dict exists $::forbidden [$::db_net_of($signature) getId]]} {
        return $::db_net_of($signature)
    }
    if {$::key_of($signature) in {0 1}} {
        lassign [expr {$::key_of($signature) ? $::tie_high : $::tie_low}] master pin
        set tie [create_cell $master [unique_name inst $::level\_tie]]
        set tied [create_net tie]
        connect [$tie findITerm $pin] $tied
        return $tied
    }
    if {[is_source $signature]} {
        error "no database net for $::key_of($signature)"
    }

    # the inverse of a database net, through one inverter
    if {[info exists ::db_inverse_of($signature)] && ![dict exists $::forbidden [$::db_inverse_of($signature) getId]]} {
        set inverter [create_cell $::eco_inverter [unique_name inst $::level\_inverter]]
        connect [$inverter findITerm A] $::db_inverse_of($signature)
        set inverted [create_net inverse]
        connect [$inverter findITerm Y] $inverted
        set ::db_net_of($signature) $inverted
        return $inverted
    }
    set inst [lindex $::new_driver($net) 0]
    set master $::new_master($inst)

    # Signatures see through buffers, so a buffer's copy would take its own
    # output for its input.
    if {[is_buffer $master]} {
        return [realize [new_pin_net $inst A]]
    }
    if {![info exists ::realized($inst)]} {
        set cell [create_cell $master [unique_name inst $::level\_[db_name [string trimleft $inst ~]]]]
        set ::realized($inst) $cell
        set outputs [output_pins $master]
        foreach {pin output} $::new_pins($inst) {
            if {$pin in $outputs} {
                set created [create_net $output]
                connect [$cell findITerm $pin] $created
                set ::realized_net($output) $created
            }
        }
        foreach {pin input} $::new_pins($inst) {
            if {$pin ni $outputs} {
                connect [$cell findITerm $pin] [realize $input]
            }
        }
        foreach {pin output} $::new_pins($inst) {
            if {$pin in $outputs} {
                set output_signature [new_signature $output]
                if {![info exists ::db_net_of($output_signature)] || [dict exists $::forbidden [$::db_net_of($output_signature) getId]]} {
                    set ::db_net_of($output_signature) $::realized_net($output)
                }
            }
        }
    }
    return $::realized_net($net)
}

# added flip-flops, as their scan twins
set scan_twin {}
foreach {flop scan} $scan_swap {
    dict set scan_twin $flop $scan
}
foreach name $added_registers {
    set master $new_master($name)
    regexp {^([^_]+)(_.*)$} $master -> base suffix
    if {![dict exists $scan_twin $base]} {
        error "$name: $master has no scan twin"
    }
    set inst [create_cell [dict get $scan_twin $base]$suffix $name]
    set qn [create_net [new_pin_net $name QN]]
    connect [$inst findITerm QN] $qn
    set db_net_of([intern "source $name QN"]) $qn
}

# A start buffer or delay cell whose loads went with the old logic stays
# for now where new cells read the signal at the head of its chain: once the
# new cells have places, each of them may read the signal behind it (see
# Placement). Signatures see through buffers, so the copied logic reads a
# flip-flop's own output. In run 17 the 28 delay cells of A0's hold repair
# between the tag fill registers and the old write-data gates were removed,
# the paths to the tag SRAMs' data inputs then read hold at -38.4 ps, and 23
# of the 42 buffers that became delay cells for it were over the delay
# cells' load limit. In run 17a (B0) the masked marks read the start and end
# mark registers, about 90 um from their ports, past the buffers that A0 had
# put on that way, and the resizer added 201 buffers on 73 nets.
set provisional {}
# loads of each start delay cell, to which a kept one returns
set delay_cell_loads {}
foreach inst [$block getInsts] {
    if {[regexp {^HB[0-9]$} [cell_family [[$inst getMaster] getName]]]} {
        dict set delay_cell_loads [$inst getName] [llength [db_loads [[$inst findITerm Y] getNet]]]
    }
}
proc buffer_chain {inst} {
    set chain {}
    set head [[$inst findITerm A] getNet]
    while {$head ne "NULL"} {
        lappend chain $head
        set driver [db_driver $head]
        if {$driver eq "" || ![is_buffer [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set head [[[$driver getInst] findITerm A] getNet]
    }
    return $chain
}
proc chain_takers {inst} {
    set takers {}
    foreach chain_net [buffer_chain $inst] {
        foreach iterm [db_loads $chain_net] {
            if {[lsearch -exact $::added_cells [$iterm getInst]] >= 0} {
                lappend takers $iterm
            }
        }
    }
    return $takers
}
set keeping 1
proc keep_for_now {inst} {
    if {!$::keeping} {
        return 0
    }
    if {[dict exists $::provisional [$inst getName]]} {
        return 1
    }
    if {![is_buffer [[$inst getMaster] getName]] || [lsearch -exact $::added_cells $inst] >= 0
        || ![llength [chain_takers $inst]]} {
        return 0
    }
    dict set ::provisional [$inst getName] $inst
    return 1
}

# Gates that drive nothing any more go, back to the flip-flops.
proc sweep {nets} {
    set names [lmap net $nets {expr {$net eq "NULL" ? [continue] : [$net getName]}}]
    while {[llength $names]} {
        set names [lassign $names name]
        set net [$::block findNet $name]
        if {$net eq "NULL" || [llength [db_loads $net]] || [llength [$net getBTerms]]} {
            continue
        }
        set driver [db_driver $net]
        if {$driver eq ""} {
            if {![llength [$net getITerms]] && [$net getSigType] ni {POWER GROUND}} {
                odb::dbNet_destroy $net
            }
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_register $master] || [is_macro $master] || [string match ICG* [cell_family $master]]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [db_loads [$iterm getNet]]]} {
                set used 1
            }
        }
        if {$used} {
            continue
        }
        if {[keep_for_now $inst]} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                touch [$iterm getNet]
                lappend nets [$iterm getNet]
            }
        }
        set index [lsearch -exact $::added_cells $inst]
        if {$index >= 0} {
            set ::added_cells [lreplace $::added_cells $index $index]
        } else {
            lappend ::removed_cells "[$inst getName] $master"
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            } else {
                lappend names [$net getName]
            }
        }
    }
}
index_database
set changed [compare_endpoints [endpoint_list]]

# Named nets
# A changed endpoint often differs only behind a signal that both netlists
# name (a select or an enable). Such a database net takes on the new
# netlist's logic in place, and what it drives stays, hold buffers included.
# Nets nearest the sources go first, and every endpoint is compared again
# after each round. Nets downstream of those replaced in a round are not
# reused for their logic, which would close a loop.
# Names that synthesis made up (_123_) and ports are left out; a plain
# name is a top-level wire, such as the kept fill_valid.
set new_by_name {}
foreach net [array names new_driver] {
    if {[string index $net 0] eq "\\"
        || (![regexp {^_[0-9]+_$} $net] && ![regexp {[\[\]]} $net] && ![info exists new_port($net)])} {
        dict set new_by_name [db_name $net] $net
    }
}

# Kept nets of the start netlist
# Synthesis gives a kept net that another name also reaches, such as
# fill_valid, the output of a submodule, a buffer of its own (insbuf), and
# the timing-driven global placement of the flow removes that buffer, so
# the database knows the kept net by the name of the buffer's input. That
# name stands for the kept one here (run 28's ECO 2 trial: fill_valid lost
# at global placement, and 403 cells added).
set start_netlist [expr {[info exists ::env(ECO_START_NETLIST)] ? $::env(ECO_START_NETLIST) : "build/synth/$design.v"}]
set channel [open $start_netlist]
set text [read $channel]
close $channel
set start_alias {}
foreach {- input output} [regexp -all -inline {BUFx2_ASAP7_75t_R\s+\S+\s*\(\s*\.A\(([^()]*)\),\s*\.Y\(([^()]*)\)\s*\)} $text] {
    set input [db_name [string trim $input]]
    set output [db_name [string trim $output]]
    if {[dict exists $new_by_name $output] && [$block findNet $output] eq "NULL" && [$block findNet $input] ne "NULL"} {
        dict set start_alias $input $output
    }
}
unset text
puts "[dict size $start_alias] kept nets of $start_netlist known by their buffer's input: [lrange [dict values $start_alias] 0 9]"

proc db_cone {nets} {
    set cone {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $cone [$net getId]] || [is_source [db_signature $net]]} {
            continue
        }
        set driver [db_driver $net]
        if {$driver eq ""} {
            continue
        }
        dict set cone [$net getId] $net
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $cone
}

proc db_downstream {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $found [$net getId]]} {
            continue
        }
        dict set found [$net getId] 1
        foreach iterm [db_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_register $master] || [is_macro $master] || [string match ICG* [cell_family $master]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

set replaced {}
for {set round 1} {$round <= 3 && [llength $changed]} {incr round} {
    set named {}
    dict for {id net} [db_cone [lmap endpoint $changed {lindex $endpoint 4}]] {
        set name [$net getName]
        if {[dict exists $start_alias $name]} {
            set name [dict get $start_alias $name]
        }
        if {[dict exists $new_by_name $name]} {
            set new_net [dict get $new_by_name $name]
            lappend named [list net $new_net "" $new_net $net]
        }
    }
    if {![llength $named]} {
        break
    }
    set differ {}
    foreach pair $named equal [prove $named] {
        if {!$equal} {
            dict set differ [[lindex $pair 4] getId] $pair
        }
    }
    set picks {}
    dict for {id pair} $differ {
        set upstream [db_cone [list [lindex $pair 4]]]
        dict unset upstream $id
        set first 1
        foreach other [dict keys $differ] {
            if {[dict exists $upstream $other]} {
                set first 0
            }
        }
        if {$first} {
            lappend picks $pair
        }
    }
    if {![llength $picks]} {
        break
    }
    set pairs [simulated_pairs $picks]
    if {[llength $pairs]} {
        take_over $pairs [prove $pairs]
    }
    set forbidden {}
    foreach pair $picks {
        set forbidden [dict merge $forbidden [db_downstream [lindex $pair 4]]]
    }
    set dropped {}
    foreach pair $picks {
        lassign $pair - new_net - - db_net
        set loads [db_loads $db_net]
        set bterms [$db_net getBTerms]
        set net [realize $new_net]
        foreach iterm $loads {
            connect $iterm $net
        }
        foreach bterm $bterms {
            touch $db_net
            $bterm disconnect
            $bterm connect $net
            touch $net
        }
        lappend replaced [$db_net getName]
        lappend dropped $db_net
    }
    set forbidden {}
    sweep $dropped
    puts "round $round: [llength $picks] named nets take the new logic, [llength $added_cells] cells added so far:\
        [lrange $replaced end-[expr {[llength $picks] - 1}] end]"
    index_database
    set changed [compare_endpoints [endpoint_list]]
}
# Matching from the endpoints
# An endpoint still changed is followed from its pin back through gates of
# the same kind on both sides, as long as each database net on the way feeds
# that path alone. Where the two sides part, that one pin takes a copy of
# the new logic, so that buffers and gates on the way stay in place.
proc same_logic {db_net new_net} {
    if {$db_net eq "NULL" || $new_net eq ""} {
        return 0
    }
    set signature [new_signature $new_net]
    if {[db_signature $db_net] == $signature} {
        return 1
    }
    expr {[info exists ::db_net_of($signature)] && $::db_net_of($signature) eq $db_net}
}

proc input_groups {family pins} {
    set groups {}
    foreach {pin value} $pins {
        if {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)[0-9]*$} $family]} {
            set group all
        } elseif {[regexp {^(AO|OA|AOI|OAI)[0-9]+$} $family]} {
            set group [string index $pin 0]
        } else {
            set group $pin
        }
        dict lappend groups $group $value
    }
    return $groups
}

proc match_down {iterm new_net depth} {
    set db_net [$iterm getNet]
    if {[same_logic $db_net $new_net]} {
        return
    }
    while {[info exists ::new_driver($new_net)] && [is_buffer $::new_master([lindex $::new_driver($new_net) 0])]} {
        set new_net [new_pin_net [lindex $::new_driver($new_net) 0] A]
    }
    set driver [expr {$db_net eq "NULL" ? "" : [db_driver $db_net]}]
    if {$driver ne "" && $depth < 40 && [info exists ::new_driver($new_net)] &&
        [llength [db_loads $db_net]] == 1 && ![llength [$db_net getBTerms]]} {
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        lassign $::new_driver($new_net) new_gate new_pin
        set new_master $::new_master($new_gate)
        if {[is_buffer $master]} {
            match_down [$gate findITerm A] $new_net [expr {$depth + 1}]
            return
        }
        set family [cell_family $master]
        if {[source_signature $master [$gate getName] Y] eq "" && $family eq [cell_family $new_master] &&
            [[$driver getMTerm] getName] eq $new_pin && [llength [output_pins $master]] == 1} {
            set db_inputs {}
            foreach input [$gate getITerms] {
                if {[$input isInputSignal]} {
                    lappend db_inputs [[$input getMTerm] getName] $input
                }
            }
            set new_inputs {}
            foreach {pin input} $::new_pins($new_gate) {
                if {$pin ne $new_pin} {
                    lappend new_inputs $pin $input
                }
            }
            set db_groups [input_groups $family $db_inputs]
            set new_groups [input_groups $family $new_inputs]
            if {[lsort [dict keys $db_groups]] eq [lsort [dict keys $new_groups]]} {
                set pairs {}
                dict for {group members} $db_groups {
                    set left [dict get $new_groups $group]
                    if {[llength $left] != [llength $members]} {
                        set pairs ""
                        break
                    }
                    set unmatched {}
                    foreach member $members {
                        set found [lsearch -exact [lmap net $left {same_logic [$member getNet] $net}] 1]
                        if {$found >= 0} {
                            set left [lreplace $left $found $found]
                        } else {
                            lappend unmatched $member
                        }
                    }
                    foreach member $unmatched net $left {
                        lappend pairs $member $net
                    }
                }
                if {$pairs ne ""} {
                    foreach {input net} $pairs {
                        match_down $input $net [expr {$depth + 1}]
                    }
                    return
                }
            }
        }
    }

    # Nets downstream of this pin's gate are not reused, which would close
    # a loop.
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set ::forbidden {}
    if {[source_signature $master [$inst getName] Y] eq ""} {
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                set ::forbidden [dict merge $::forbidden [db_downstream [$output getNet]]]
            }
        }
    }
    set net [realize $new_net]
    set ::forbidden {}
    lappend ::matching_dropped $db_net
    connect $iterm $net
}

if {[llength $changed]} {
    set matching_dropped {}
    set before [llength $added_cells]
    foreach endpoint $changed {
        lassign $endpoint kind name pin new_net db_net
        if {$kind eq "pin" && $new_net ne ""} {
            match_down [[inst_named $name] findITerm $pin] $new_net 0
        }
    }
    sweep $matching_dropped
    puts "matching from [llength $changed] changed endpoints added [expr {[llength $added_cells] - $before}] cells"
    index_database
    set changed [compare_endpoints [endpoint_list]]
}
foreach endpoint $changed {
    lassign $endpoint kind name pin
    puts "  changed: $name $pin"
}
puts "  added: $added_registers"
puts "  removed: $removed_registers"

# endpoints onto the new logic
set dropped {}
set port_chains {}
foreach endpoint [concat $changed [lmap name $added_registers {list pin $name D [new_pin_net $name D] NULL}]] {
    lassign $endpoint kind name pin new_net
    set net [expr {$new_net eq "" ? "NULL" : [realize $new_net]}]
    if {$kind eq "pin"} {
        set iterm [[inst_named $name] findITerm $pin]
        lappend dropped [$iterm getNet]
        if {$net eq "NULL"} {
            touch [$iterm getNet]
            $iterm disconnect
        } else {
            connect $iterm $net
        }
        continue
    }
    # An output port takes the new logic at the head of the start
    # database's buffer chain to it, each buffer of which drives the next
    # alone, so that the new logic sits by the logic that feeds it and the
    # chain's buffers still carry the signal to the port. In run 17a (B0)
    # the masked marks took the new logic at the port buffers, about 100 um
    # from the start and end mark registers, and the resizer added 146 to
    # 201 buffers on those wires.
    # An inverter on the chain is passed too (A0 drives the end marks from
    # the registers' inverted outputs through buffers to an inverter by the
    # port), and where the chain from its head inverts, the new logic enters
    # it through a new inverter.
    set bterm [$block findBTerm $name]
    set driver [db_driver [$bterm getNet]]
    if {$driver ne "" && [is_buffer [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set inverted 0
        while 1 {
            set input [[$buffer findITerm A] getNet]
            set previous [db_driver $input]
            if {$previous eq "" || [llength [db_loads $input]] != 1 || [llength [$input getBTerms]]} {
                break
            }
            set family [cell_family [[[$previous getInst] getMaster] getName]]
            if {![is_buffer [[[$previous getInst] getMaster] getName]] && $family ne "INV"} {
                break
            }
            set buffer [$previous getInst]
            if {$family eq "INV"} {
                set inverted [expr {!$inverted}]
            }
        }
        set iterm [$buffer findITerm A]
        lappend dropped [$iterm getNet]
        if {$inverted} {
            set inverter [create_cell $eco_inverter [unique_name inst ${level}_port_inverter]]
            connect [$inverter findITerm A] $net
            set net [create_net port_inverse]
            connect [$inverter findITerm Y] $net
        }
        connect $iterm $net
        lappend port_chains [format "%s: enters at %s%s" $name [$buffer getName] [expr {$inverted ? " through a new inverter" : ""}]]
    } else {
        lappend dropped [$bterm getNet]
        touch [$bterm getNet]
        $bterm disconnect
        $bterm connect $net
        touch $net
    }
}

puts "output ports onto the new logic through the start buffer chains: [llength $port_chains]"
foreach line $port_chains {
    puts "  $line"
}
sweep $dropped

# chains of the start database
set chains {}
set channel [open $start_chains]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> chain position name clock]} {
        dict lappend chains $chain [list $name $clock]
    }
}
close $channel

# Removed flip-flops leave their chain: the next one in it takes their SI,
# through the buffers and hold delay cells of the shift hop.
foreach name $removed_registers {
    set inst [inst_named $name]
    if {$inst eq "NULL"} {
        error "removed flip-flop $name is not in the database"
    }
    set scan_in [[$inst findITerm SI] getNet]
    set qn [[$inst findITerm QN] getNet]
    foreach iterm [db_loads $qn] {
        if {[[$iterm getMTerm] getName] ne "SI" && ![is_buffer [[[$iterm getInst] getMaster] getName]]} {
            error "$name is removed but still drives [[$iterm getInst] getName]"
        }
        connect $iterm $scan_in
    }
    foreach bterm [$qn getBTerms] {
        touch $qn
        $bterm disconnect
        $bterm connect $scan_in
        touch $scan_in
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            touch [$iterm getNet]
            lappend nets [$iterm getNet]
        }
    }
    lappend removed_cells "$name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    sweep $nets
    dict for {chain members} $chains {
        dict set chains $chain [lsearch -all -inline -not -index 0 -exact $members $name]
    }
}
puts "[llength $added_cells] cells added, [llength $removed_cells] removed"
puts "start buffers kept until placement: [dict size $provisional]"

# Input ports
# The flow buffers every input port that drives logic (buffer_ports in the
# placement stage). A port that drove nothing in the start database, such as
# an unused bit of a register's write data, gets the same buffer here when
# the new logic reads it; in run 12 ECO 2's new logic met ahb_hwdata[2] with
# no buffer between, and sign-off's port_buffers failed.
set port_buffer_cell BUFx2_ASAP7_75t_R
set port_buffers_added {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set loads [db_loads $net]
    if {![llength $loads]} {
        continue
    }
    set logic [lmap iterm $loads {expr {[is_buffer [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
    if {![llength $logic]} {
        continue
    }
    set base [string map {[ _ ] _} [$bterm getName]]
    set buffer [create_cell $port_buffer_cell [unique_name inst ${level}_input_$base]]
    # The net's name differs from the cell's: a netlist reader (yosys, in
    # run 14's gate simulation) rejects a cell and a wire of one name.
    set buffered [create_net ${base}_buffered]
    foreach iterm $loads {
        connect $iterm $buffered
    }
    connect [$buffer findITerm A] $net
    connect [$buffer findITerm Y] $buffered
    puts "input port [$bterm getName]: [llength $loads] loads behind the new buffer [$buffer getName]"
    lappend port_buffers_added [$bterm getName]
}

# Placement
# Each new cell starts at the middle of the cells that it connects to, new
# ones included, over a few rounds. Nets of many pins (scan enable, clocks)
# are left out of the middle.
proc cell_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set new_cells $added_cells
set is_new {}
foreach inst $new_cells {
    dict set is_new [$inst getId] 1
}
proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}
proc place_targets {} {
    global new_cells is_new target
    set target {}
    for {set round 0} {$round < 12 || ([dict size $target] < [llength $new_cells] && $round < 200)} {incr round} {
        foreach inst $new_cells {
            set sum_x 0.0
            set sum_y 0.0
            set points 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    if {[dict exists $is_new [$neighbour getId]]} {
                        if {![dict exists $target [$neighbour getId]]} {
                            continue
                        }
                        lassign [dict get $target [$neighbour getId]] x y
                    } else {
                        lassign [cell_centre $neighbour] x y
                    }
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr points
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                    incr points
                }
            }
            if {$points} {
                dict set target [$inst getId] [list [expr {round($sum_x / $points)}] [expr {round($sum_y / $points)}]]
            }
        }
    }
}
place_targets

# Each new cell that reads a signal at the head of a kept start buffer's
# chain reads it behind the buffer where the buffer stands nearer to the
# cell's place than the signal's present driver, and always behind a delay
# cell, which was put there for the hold of that path. New places are then
# found again, and the kept cells that no new cell took go.
proc location_of {inst} {
    if {[dict exists $::target [$inst getId]]} {
        return [dict get $::target [$inst getId]]
    }
    cell_centre $inst
}
# A delay cell takes back at most as many loads as it had in the start
# database, the nearest first: in run 18 three to four new loads each behind
# A0's HB4xp67 cells would have been more than they drive within the slew
# limit.
set rebound {}
set candidates {}
dict for {name inst} $provisional {
    foreach iterm [chain_takers $inst] {
        dict lappend candidates [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [list $iterm $inst]
    }
}
set delay_choices {}
dict for {pin choices} $candidates {
    set iterm [lindex $choices 0 0]
    set here [location_of [$iterm getInst]]
    set driver [db_driver [$iterm getNet]]
    set best ""
    set best_length [expr {$driver eq "" ? 1e12 : [distance $here [location_of [$driver getInst]]]}]
    foreach choice $choices {
        set inst [lindex $choice 1]
        set length [distance $here [cell_centre $inst]]
        if {[regexp {^HB[0-9]$} [cell_family [[$inst getMaster] getName]]]} {
            lappend delay_choices [list $length $pin $iterm $inst]
            continue
        }
        if {$length < $best_length} {
            set best $inst
            set best_length $length
        }
    }
    if {$best ne ""} {
        dict set buffer_choice $pin [list $iterm $best]
    }
}
set delay_taken {}
set delay_pins {}
foreach choice [lsort -real -index 0 $delay_choices] {
    lassign $choice length pin iterm inst
    set name [$inst getName]
    set taken [expr {[dict exists $delay_taken $name] ? [dict get $delay_taken $name] : 0}]
    if {[dict exists $delay_pins $pin] || $taken >= max(1, [dict get $delay_cell_loads $name])} {
        continue
    }
    dict set delay_taken $name [incr taken]
    dict set delay_pins $pin 1
    connect $iterm [[$inst findITerm Y] getNet]
    lappend rebound "$pin behind [$inst getName]"
}
if {[info exists buffer_choice]} {
    dict for {pin choice} $buffer_choice {
        if {![dict exists $delay_pins $pin]} {
            lassign $choice iterm best
            connect $iterm [[$best findITerm Y] getNet]
            lappend rebound "$pin behind [$best getName]"
        }
    }
}
puts "new cell inputs moved behind kept start buffers: [llength $rebound]"
foreach line $rebound {
    puts "  $line"
}
set left_over [lmap inst [dict values $provisional] {[$inst findITerm Y] getNet}]
set provisional {}
set keeping 0
sweep $left_over
puts "[llength $added_cells] cells added, [llength $removed_cells] removed, after the kept start buffers"
place_targets
set core [$block getCoreArea]
foreach inst $new_cells {
    if {![dict exists $target [$inst getId]]} {
        error "[$inst getName] connects to no placed cell"
    }
    lassign [dict get $target [$inst getId]] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Fill cells are indexed by row and by 5 um of x.
proc box {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set bucket_width 5000
proc bucket_keys {box} {
    lassign $box x0 y0 x1 y1
    set keys {}
    for {set row [expr {$y0 / $::row_height}]} {$row * $::row_height < $y1} {incr row} {
        for {set column [expr {$x0 / $::bucket_width}]} {$column * $::bucket_width < $x1} {incr column} {
            lappend keys $row,$column
        }
    }
    return $keys
}


set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        foreach key [bucket_keys [box $inst]] {
            dict lappend fillers $key $inst
        }
    }
}

# Fill cells give way around each new cell, and go back afterwards where
# no new cell took their place.
set removed_fillers {}
set destroyed_fillers {}
set fill_windows {}
proc clear_fill {box} {
    foreach key [bucket_keys $box] {
        if {![dict exists $::fillers $key]} {
            continue
        }
        set kept {}
        foreach filler [dict get $::fillers $key] {
            # a fill cell that spans two buckets may be gone already
            if {[dict exists $::destroyed_fillers $filler]} {
                continue
            }
            if {[overlaps [box $filler] $box]} {
                dict set ::removed_fillers [$filler getName] [list [[$filler getMaster] getName] [$filler getLocation] [$filler getOrient]]
                lappend ::fill_windows [box $filler]
                dict set ::destroyed_fillers $filler 1
                odb::dbInst_destroy $filler
            } else {
                lappend kept $filler
            }
        }
        dict set ::fillers $key $kept
    }
}


# Clocks
# A new flip-flop joins the nearest leaf of the tree that clocks its like:
# the same port, through the same clock gate if it has one.
proc new_clock_class {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[info exists ::new_port($net)]} {
            return "port $net"
        }
        lassign $::new_driver($net) inst pin
        set master $::new_master($inst)
        if {[string match ICG* [cell_family $master]]} {
            return "clock gate $inst"
        }
        if {![is_buffer $master]} {
            error "the clock net $net comes from $inst ($master)"
        }
        set net [new_pin_net $inst A]
    }
    error "the clock net $net reaches no port"
}

proc db_clock_class {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "port [$bterm getName]"
            }
        }
        set driver [db_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* [cell_family $master]]} {
            return "clock gate [$inst getName]"
        }
        if {![is_buffer $master]} {
            error "the clock net [$net getName] comes from [$inst getName] ($master)"
        }
        set net [[$inst findITerm A] getNet]
    }
    error "the clock net [$net getName] reaches no port"
}

proc clock_port {class} {
    if {[lindex $class 0] eq "port"} {
        return [lindex $class 1]
    }
    set gate [inst_named [lrange $class 2 end]]
    return [clock_port [db_clock_class [[$gate findITerm CLK] getNet]]]
}

set leaves {}
set leaf_seen {}
set present [cells_by_name]
dict for {name inst} $db_registers {
    if {![dict exists $present $name]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaf_seen [$net getId]]} {
        continue
    }
    dict set leaf_seen [$net getId] 1
    set driver [db_driver $net]
    set location [expr {$driver eq "" ? [cell_centre $inst] : [cell_centre [$driver getInst]]}]
    dict lappend leaves [db_clock_class $net] [list $net $location]
}


# Scan
# A new flip-flop goes into the chain just ahead of the nearest flip-flop of
# its clock, and takes that one's scan enable.
# Instances are looked up by a scan of the block, not by findInst: in run 13's
# B0 trial findInst stopped finding a flip-flop of the chains once the new
# logic was being copied, while the flip-flop was still in the block and a
# scan found it.
set inst_by_name {}
foreach inst [$block getInsts] {
    if {[is_register [[$inst getMaster] getName]]} {
        dict set inst_by_name [$inst getName] $inst
    }
}
set joined {}
foreach name $added_registers {
    set inst [dict get $inst_by_name $name]
    set location [cell_centre $inst]
    set class [new_clock_class [new_pin_net $name CLK]]
    if {![dict exists $leaves $class]} {
        error "no clock leaf of $class for $name"
    }
    set best ""
    foreach leaf [dict get $leaves $class] {
        lassign $leaf net leaf_location
        set length [distance $location $leaf_location]
        if {$best eq "" || $length < $best_length} {
            set best $net
            set best_length $length
        }
    }
    connect [$inst findITerm CLK] $best

    set domain [clock_port $class]
    set next ""
    dict for {chain members} $chains {
        set position 0
        foreach member $members {
            lassign $member member_name clock
            if {$clock eq $domain} {
                if {![dict exists $inst_by_name $member_name]} {
                    error "chain $chain lists $member_name, which is not in the database"
                }
                set other [dict get $inst_by_name $member_name]
                set length [distance $location [cell_centre $other]]
                if {$next eq "" || $length < $next_length} {
                    set next [list $chain $position $other]
                    set next_length $length
                }
            }
            incr position
        }
    }
    if {$next eq ""} {
        error "no chain of $domain for $name"
    }
    lassign $next chain position other
    connect [$inst findITerm SI] [[$other findITerm SI] getNet]
    connect [$other findITerm SI] [[$inst findITerm QN] getNet]
    connect [$inst findITerm SE] [[$other findITerm SE] getNet]
    dict set chains $chain [linsert [dict get $chains $chain] $position [list $name $domain]]
    lappend joined [format "%s: leaf %s %.1f um away, chain %d ahead of %s" $name [$best getName] \
        [expr {$best_length / double($dbu)}] $chain [$other getName]]
}
puts [join $joined "\n"]

set channel [open $out/chains.txt w]
puts $channel "# chain position instance clock"
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach member [dict get $chains $chain] {
        puts $channel "$chain $position [lindex $member 0] [lindex $member 1]"
        incr position
    }
}
close $channel
if {$trial} {
    puts "trial: [llength $added_cells] cells added, [llength $removed_cells] removed"
    clear_access
    write_db $out/$design.odb
    exit
}

# Changed nets to the router
# The incremental global router reroutes a changed net only where the grid
# cells of its pins differ from those that it knew when the net first
# changed. Any other changed net, such as a signal whose new loads moved
# behind a kept start buffer, keeps the route that it had, and a net of the
# start database has none in this session: the router takes out its wire
# and leaves it without a route (_000140_ in run 30's ECO 2 trial). The
# repair then stops on RSZ-0074 where a load shares the driver's grid cell
# (run 29, at _008236_). Each changed net is therefore handed to the router
# as a new net with the same name, pins and wire, which it always routes.
proc renew_net {net} {
    set name [$net getName]
    set renewed [odb::dbNet_create $::block [unique_name net ${name}_renewed]]
    $renewed setSigType [$net getSigType]
    if {[$net getNonDefaultRule] ne "NULL"} {
        $renewed setNonDefaultRule [$net getNonDefaultRule]
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $renewed
        $inst setDoNotTouch $inst_held
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $renewed
    }
    # The wire goes along, so that the router frees its tracks when it
    # routes the net.
    if {[$net getWire] ne "NULL"} {
        [$net getWire] attach $renewed
    }
    odb::dbNet_destroy $net
    if {![$renewed rename $name]} {
        error "net $name lost its name when it was renewed for the router"
    }
    $renewed setDoNotTouch $held
    return $renewed
}
set renewed_nets 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getTermCount] < 2} {
        continue
    }
    renew_net $net
    incr renewed_nets
}
puts "changed nets renewed for the incremental global route: $renewed_nets"

# Sizing
# The new cells come at the netlist's sizes and drive wires that synthesis
# never saw. They are repaired on global-route parasitics, as in the flow's
# own global-route stage: on placement parasitics the unchanged paths are
# faster than they were repaired for, and hold repair adds cells that are not
# needed. Every start cell and every net whose pins did not change is
# dont_touch, so that no unchanged wire has to be routed again, and clock nets
# stay as the tree left them. A start cell on a changed net stays free, since
# the resizer cannot buffer a net with a dont_touch pin on it (RSZ-3006). Such
# a cell may take another flavor, which has the same layout, and it keeps its
# place.
set held_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        # the supplies stay free: fill cells on them come and go
        continue
    }
    if {[$net isDoNotTouch]} {
        dict set held_before net:[$net getName] 1
    } elseif {![dict exists $touched [$net getName]] || [$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        dict set held_before inst:[$inst getName] 1
        continue
    }
    if {![dict exists $start_cells [$inst getName]]} {
        continue
    }
    set boundary 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
            set boundary 1
        }
    }
    if {!$boundary} {
        $inst setDoNotTouch 1
    }
}
set copied_masters {}
foreach inst $added_cells {
    dict set copied_masters [$inst getName] [[$inst getMaster] getName]
}
set before_repair {}
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] [[$inst getMaster] getName]
}

# worst setup and hold slack of the paths through the given cells
proc slack_through {insts} {
    set pins [get_pins -of_objects [get_cells [lmap inst $insts {$inst getName}]]]
    set slacks {}
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -through $pins -group_path_count 1] 0]
        lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    return $slacks
}

# The global router's incremental end reroutes the changed nets. On the B0
# stage of run 17 (its output logic between the start and end mark
# registers and their ports) it spent over 35 minutes in its congestion
# iterations, the stock 50, so they are limited and a remaining overflow is
# reported (in the log) and left to detailed routing.
set eco_congestion_iterations 10
global_route -end_incremental -congestion_iterations $eco_congestion_iterations -allow_congestion -verbose
estimate_parasitics -global_routing
# From here the nets that the ECO leaves alone, the clock tree among them,
# take their extracted parasitics from the start database, and only the
# changed nets keep global-route estimates. In run 14 the estimates read
# +16.1 ps of hold through the new cells and extraction -7.0 ps, at the tag
# SRAMs' data inputs, whose extracted clock comes later. In run 18's B0 try
# the repair met setup through the new cells on estimates, and the A0
# buffer chains to the mark ports, read on their extracted parasitics,
# left -124.4 ps at dc_start[16]; so the repair, setup too, works on the
# extracted parasitics of the unchanged nets. The port budgets follow the
# clock arrivals, so the constraints are read again.
set unchanged_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && ![dict exists $touched [$net getName]]} {
        dict set unchanged_nets [$net getName] 1
    }
}
# The timer finds a net's pins in the parasitics by name: in run 18's B0
# trials 22 instances (7 logic cells among them) were lost to the name
# lookup by then, the parasitics' reader warned of their pins, and the
# stage stopped on a corrupted heap at its next timing update (run 17a
# stopped in the timer there too).
set relinked [concat $relinked [relink_names]]
puts "instances entered again in the name lookup before the parasitics are read: [llength $relinked]"
filter_spef $start_spef $out/unchanged.spef $unchanged_nets
foreach corner $corners {
    read_spef -corner $corner $out/unchanged.spef
}
read_constraints
puts "through the new cells before repair: setup and hold [slack_through $added_cells] ps"
puts "slack before repair, unchanged nets extracted and changed nets on global-route parasitics:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global routes
# The resizer builds a changed net's tree from its global route and stops on
# RSZ-0074 where the route misses a pin. The net that it names is renewed in
# an incremental global route of its own, and the repair runs again. A net
# named twice, or a fourth such net, stops the stage.
set reroute_limit 3
set repair_runs 0
proc repair_with_reroutes {command} {
    set rerouted {}
    while 1 {
        set log $::out/repair_[incr ::repair_runs].log
        if {![catch {tee -file $log $command} message]} {
            return $rerouted
        }
        set channel [open $log]
        set text [read $channel]
        close $channel
        if {![string match *RSZ-0074* $message] || ![regexp {RSZ-0074\][^\n]* and net '([^']+)'} $text -> name]} {
            error $message
        }
        if {$name in $rerouted} {
            error "[lindex $command 0]: RSZ-0074 again on net $name, which was routed again"
        }
        if {[llength $rerouted] >= $::reroute_limit} {
            error "[lindex $command 0]: RSZ-0074 on net $name, over the limit of $::reroute_limit nets routed\
                again[expr {[llength $rerouted] ? " ($rerouted)" : ""}]"
        }
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            error "RSZ-0074 names net $name, which the database does not have"
        }
        lappend rerouted $name
        puts "[lindex $command 0]: net $name has no global route to every pin, renewed and routed again\
            ([llength $rerouted] of at most $::reroute_limit)"
        global_route -start_incremental
        renew_net $net
        global_route -end_incremental -congestion_iterations $::eco_congestion_iterations -allow_congestion
        estimate_parasitics -global_routing
        foreach corner $::corners {
            read_spef -corner $corner $::out/unchanged.spef
        }
    }
}
set rerouted_in_repair [repair_with_reroutes repair_design]
lappend rerouted_in_repair {*}[repair_with_reroutes [list repair_timing -setup -setup_margin $setup_margin \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal]]

# Hold is worked with scan_en free and the flow's delay cells, as in the
# flow's own stages, on the paths through new cells (below): first by
# buffers on them that become delay cells, which adds no cell, then by a
# delay cell at the pin, where the pin's net may change, within the ECO's
# limit. The resizer's own hold repair is not used: it counts no limit, and
# in run 19's first try, on the extracted parasitics of the unchanged nets,
# it took the ECO to 414 cells.
unset_case_analysis [get_ports $scan_enable_port]
unset_dont_use [get_lib_cells $hold_cells]
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set hold_cell [lindex [get_lib_cells $hold_fix_cell] 0]

unset_case_analysis [get_ports $scan_enable_port]
puts "after the first repair, with extracted parasitics on [dict size $unchanged_nets] unchanged nets:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set present [cells_by_name]
puts "through the new cells: setup and hold [slack_through [lmap inst_name [dict keys $copied_masters] {
    expr {[dict exists $present $inst_name] ? [dict get $present $inst_name] : [continue]}
}]] ps"
# The pin of a hold path that takes the delay cell: the endpoint, or, where
# the endpoint's net is held (an unchanged net, such as a port buffer's net
# into an SRAM input), the last input pin along the path whose net may
# change. In run 12 ECO 2's new gates drove unchanged buffers into SRAM data
# inputs, and the endpoints' held nets left hold at -9.7 ps.
proc hold_pin {path} {
    foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst ne "NULL" && [is_register [[$inst getMaster] getName]]
            && [get_full_name $pin] ne [get_full_name [get_property $path endpoint]]} {
            return ""
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net ne "NULL" && ![$net isDoNotTouch] && [$net getSigType] ne "CLOCK"} {
            return $pin
        }
    }
    return ""
}
# Cells added so far: every cell that is neither a start cell nor a fill
# cell. A delay cell goes in only while the ECO stays within its limit.
set cell_limit 400
proc new_cell_count {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
            incr count
        }
    }
    return $count
}
# Only hold paths through a cell that the ECO added are worked on. The start
# database met hold on extracted parasitics, and on global-route estimates
# its own paths read up to the margin short (run 14: 1,158 endpoints under
# the 15 ps margin); in run 14, 64 buffers on such paths, port input buffers
# among them, became delay cells and took setup at the clock gates' enables
# to -34.0 ps once extracted.
proc through_new_cell {path} {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst ne "NULL" && ![dict exists $::start_cells [$inst getName]]} {
            return 1
        }
    }
    return 0
}
# On the paths through new cells the estimates read hold better than
# extraction: run 14 read +16.1 ps through the new cells on global-route
# parasitics and -7.0 ps extracted, at the tag SRAMs' data inputs, where the
# extracted clock reaches the SRAM later. Those paths get delay up to the
# margin and that difference.
set hold_estimate_gap 25
set new_path_hold_margin [expr {$hold_margin + $hold_estimate_gap}]
# A hold path still short of the margin takes its delay from a buffer on it,
# which becomes a delay cell with the same pins: a resized cell, not an added
# one. The delay cell is the smallest that meets the hold margin, or the
# largest that keeps the setup room of an inserted delay cell at the
# buffer's output: in run 13, 65 such swaps judged against the setup margin
# alone on global-route parasitics came with setup at -207.8 ps once
# extracted. Such a start cell keeps its new size only where it fits in
# place (below).
set delay_masters [lmap name {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {$db findMaster ${name}_ASAP7_75t_R}]
set buffers_delayed {}
set buffers_kept {}
set delay_cell_max_load [expr {0.9 * 23.04e-15}]
set delay_cell_max_slew 320
# worst slew (ps) at an output pin and at the loads of its net
proc worst_load_slew {pin} {
    set worst [get_property $pin slew_max]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
        set slew [get_property $load slew_max]
        if {$slew ne "INF" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}
# Paths are read before any change: a path object does not outlive an edit
# of the netlist (run 13's first try stopped on one).
proc path_outputs {path} {
    set names {}
    foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            lappend names [get_full_name $pin]
        }
    }
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} {
        return {}
    }
    return [list [get_full_name $endpoint] $names]
}
set hold_paths [lmap path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $new_path_hold_margin] {
    expr {[through_new_cell $path] ? [path_outputs $path] : [continue]}
}]
foreach hold_path $hold_paths {
    if {![llength $hold_path]} {
        continue
    }
    lassign $hold_path endpoint_name output_names
    set endpoint [get_pins $endpoint_name]
    set hold [get_property $endpoint slack_min]
    if {$hold eq "INF" || $hold >= $new_path_hold_margin} {
        continue
    }
    foreach pin_name $output_names {
        set pin [get_pins $pin_name]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$inst eq "NULL" || $net eq "NULL" || [$net getSigType] eq "CLOCK"
            || [cell_family [[$inst getMaster] getName]] ne "BUF"} {
            continue
        }
        # Every delay cell has the kit's load limit of 23.04 fF, and a buffer
        # that drives more keeps its own cell: in run 17, 23 SRAM data-input
        # buffers made delay cells drove up to 33.1 fF once extracted, where
        # the estimates read 30.4 fF for the largest. The estimate must stay
        # a tenth under the limit.
        set load 0.0
        foreach scene [sta::scenes] {
            set load [expr {max($load, [sta::Net_capacitance [get_nets -of_objects $pin] $scene max])}]
        }
        if {$load > $delay_cell_max_load} {
            lappend buffers_kept [format "%s drives %.1f fF" [$inst getName] [expr {$load * 1e15}]]
            continue
        }
        set master [$inst getMaster]
        set best ""
        foreach delay_master $delay_masters {
            $inst swapMaster $delay_master
            set setup [get_property $pin slack_max]
            if {$setup ne "INF" && $setup < $hold_fix_setup_room} {
                break
            }
            # The delay cell's output edge stays under the kit's slew limit
            # of 320 ps: in run 20 the SRAM data-input buffer place6852,
            # made a delay cell with its load under the load limit, drove
            # its net at 336 ps at SS. On a net that the ECO leaves alone,
            # read here on its extracted parasitics, the margin is 3%, and a
            # tenth on a changed net, read on global-route estimates.
            if {[worst_load_slew $pin] > ([dict exists $unchanged_nets [$net getName]] ? 0.97 : 0.9) * $delay_cell_max_slew} {
                break
            }
            set best $delay_master
            if {[get_property $endpoint slack_min] >= $new_path_hold_margin} {
                break
            }
        }
        if {$best eq ""} {
            $inst swapMaster $master
        } else {
            $inst swapMaster $best
            lappend buffers_delayed "[$inst getName] [$master getName] to [$best getName]"
        }
        break
    }
}
puts "hold: [llength $buffers_delayed] buffers became delay cells,\
    [llength $buffers_kept] kept their cell for their load"
foreach line $buffers_kept {
    puts "  $line"
}
# The endpoints still short of the margin take a delay cell at the pin,
# while the ECO stays within its limit.
set hold_cell_count 0
set hold_sized {}
for {set round 1} {$round <= 3} {incr round} {
    set endpoints [dict create]
    set path_ends [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $new_path_hold_margin] {
        if {![through_new_cell $path]} {
            continue
        }
        set pin [hold_pin $path]
        if {$pin ne ""} {
            dict set endpoints [get_full_name $pin] $pin
            dict lappend path_ends [get_full_name $pin] [get_property $path endpoint]
        }
    }
    set inserted 0
    set budget [expr {$cell_limit - [new_cell_count]}]
    dict for {name pin} $endpoints {
        set setup [get_property $pin slack_max]
        if {$setup ne "INF" && $setup < $hold_fix_setup_room} {
            continue
        }
        if {$budget <= 0} {
            puts "hold: no delay cell for [get_full_name $pin], the ECO is at its limit of $cell_limit cells"
            continue
        }
        incr budget -1
        while {[$block findInst ${level}_hold_[incr hold_cell_count]] ne "NULL"} {}
        insert_buffer -load_pins $pin -buffer_cell $hold_cell \
            -buffer_name ${level}_hold_$hold_cell_count -net_name ${level}_hold_net_$hold_cell_count
        incr inserted
        # The delay cell is the smallest that brings the pin's hold paths to
        # the margin, within the setup room at the pin and the slew limit at
        # its output, so that a path takes one cell where it would take two:
        # in run 22 ECO 2 was at its 400 cells with 31 pins still wanting a
        # delay cell, and four SRAM data-input paths ended at -2.4 ps.
        # the resizer adds a number to the name, so the cell is found as the
        # driver of the pin's new net
        set delay_output [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        set delay_inst [sta::sta_to_db_inst [get_cells -of_objects $delay_output]]
        if {[$delay_inst getMaster] ne [lindex $delay_masters 0]} {
            error "the driver of [get_full_name $pin] is [$delay_inst getName], not the new delay cell"
        }
        foreach delay_master [lrange $delay_masters 1 end] {
            set short 0
            foreach end_pin [dict get $path_ends $name] {
                set hold [get_property $end_pin slack_min]
                if {$hold ne "INF" && $hold < $new_path_hold_margin} {
                    set short 1
                }
            }
            if {!$short} {
                break
            }
            set smaller [$delay_inst getMaster]
            $delay_inst swapMaster $delay_master
            set setup [get_property $pin slack_max]
            if {($setup ne "INF" && $setup < $hold_fix_setup_room)
                || [worst_load_slew $delay_output] > 0.9 * $delay_cell_max_slew} {
                $delay_inst swapMaster $smaller
                break
            }
        }
        if {[$delay_inst getMaster] ne [lindex $delay_masters 0]} {
            lappend hold_sized "[$delay_inst getName] [[$delay_inst getMaster] getName] at [get_full_name $pin]"
        }
    }
    puts "hold cell round $round: $inserted delay cells"
    if {!$inserted} {
        break
    }
}

foreach line $buffers_delayed {
    puts "  $line"
}
puts "delay cells at pins larger than the smallest: [llength $hold_sized]"
foreach line $hold_sized {
    puts "  $line"
}
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use [get_lib_cells $hold_cells]
set_case_analysis 0 [get_ports $scan_enable_port]
puts "after repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc without_flavor {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} master
    return $master
}

# A start cell that the repair made larger keeps its new size where it still
# fits in its row at the same origin, over fill cells only. Otherwise it takes
# its old size again. No start cell moves.
set start_index {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        foreach key [bucket_keys [box $inst]] {
            dict lappend start_index $key $inst
        }
    }
}

proc fits_in_place {inst} {
    set cell [box $inst]
    foreach key [bucket_keys $cell] {
        if {![dict exists $::start_index $key]} {
            continue
        }
        foreach other [dict get $::start_index $key] {
            if {$other ne $inst && [overlaps $cell [box $other]]} {
                return 0
            }
        }
    }
    lassign $cell x0 y0 x1 y1
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == $y0 && [$row_box xMin] <= $x0 && $x1 <= [$row_box xMax]} {
            return 1
        }
    }
    return 0
}

set kept_size 0
set fast_returns {}
set grown {}
set returned {}
set splits {}
set split_count 0
set split_buffer_cell BUFx4_ASAP7_75t_R
# The list of instances is taken once, and clear_fill below destroys fill
# cells in it, so a fill cell that is gone is passed over: a write to a
# destroyed instance lands on the instance table's free list, which then
# gives the slots of live cells to new ones.
foreach inst [$block getInsts] {
    if {[dict exists $destroyed_fillers $inst]} {
        continue
    }
    if {![dict exists $held_before inst:[$inst getName]]} {
        $inst setDoNotTouch 0
    }
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        continue
    }
    set master [lindex [dict get $start_cells $name] 2]
    if {[without_flavor [[$inst getMaster] getName]] eq [without_flavor $master]} {
        continue
    }
    if {[fits_in_place $inst]} {
        clear_fill [box $inst]
        lappend grown $inst
    } else {
        # A register takes its old size in the flavor that the repair gave
        # it, which has the old size's layout: no later step changes a
        # register's flavor (the flavor swaps keep the clock tree's sinks as
        # they are). In run 22 B0's crossing register u_output.out_cross[3],
        # sized up to SDFHx3 SL by the repair, came back as SDFHx1 R, and
        # setup at dc_start[16] ended at -7.3 ps on its path.
        if {[is_register $master]
            && [regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> repair_flavor]} {
            set flavored [regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_$repair_flavor]
            if {[$db findMaster $flavored] ne "NULL"} {
                set master $flavored
            }
        }
        # through the timer, which keeps its graph in step: after five such
        # swaps by odb in run 17a, the re-sizing below stopped the program in
        # the timer (signal 11)
        lappend returned "$name [[$inst getMaster] getName] to $master"
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
        # The new loads on its nets go behind a buffer of their own, while
        # the ECO stays within its limit, so that the start cell drives its
        # start load and one buffer input. In run 21 (B0) the crossing
        # register u_output.out_cross[3]_reg, back at SDFHx1, drove its 17
        # start loads and 23 new ones at 417 ps, and setup through the new
        # cells fell from +10.9 to -249.0 ps in this step.
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set loads_to_split {}
            foreach load [db_loads [$iterm getNet]] {
                if {![dict exists $start_cells [[$load getInst] getName]]} {
                    lappend loads_to_split [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
                }
            }
            if {![llength $loads_to_split] || [new_cell_count] >= $cell_limit} {
                continue
            }
            while {[$block findInst ${level}_split_[incr split_count]] ne "NULL"} {}
            insert_buffer -load_pins $loads_to_split -buffer_cell [lindex [get_lib_cells $split_buffer_cell] 0] \
                -buffer_name ${level}_split_$split_count -net_name ${level}_split_net_$split_count
            lappend splits "$name/[[$iterm getMTerm] getName] ([llength $loads_to_split] new loads)"
        }
        # Where its loads then see more than nine tenths of the kit's slew
        # limit of 320 ps, the old size comes in the fastest flavor, which
        # has the same layout: in run 18 the port buffer input10620, sized
        # up for the new loads on its net and back at BUFx2 R, left 11 pins
        # at 434 ps at SS. With every such cell in the fastest flavor, run
        # 19's first try read hold through the new cells at -35.5 ps after
        # this step, against +15.4 ps before it.
        set fast_master [regsub {_ASAP7_75t_(R|L|SL)$} $master {_ASAP7_75t_SL}]
        if {$fast_master ne $master && [$db findMaster $fast_master] ne "NULL"} {
            set worst_slew 0.0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    foreach load [db_loads [$iterm getNet]] {
                        set load_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
                        set worst_slew [expr {max($worst_slew, [get_property $load_pin slew_max])}]
                    }
                }
            }
            if {$worst_slew > 0.9 * 320} {
                replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$fast_master] 0]
                lappend fast_returns [format "%s %s (%.0f ps at its loads)" [$inst getName] $fast_master $worst_slew]
            }
        }
        incr kept_size
    }
}
puts "[llength $grown] start cells that the repair sized up keep their new size in place,\
    $kept_size take their old size again, [llength $fast_returns] of them in the fastest flavor: $fast_returns"
foreach line $returned {
    puts "  old size again: $line"
}
puts "[llength $splits] nets of start cells at their old size have their new loads behind a buffer: $splits"

# The paths through the cells that took their old size again are sized
# again, new cells only.
if {$kept_size} {
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && ![dict exists $held_before inst:[$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    estimate_parasitics -global_routing
    foreach corner $corners {
        read_spef -corner $corner $out/unchanged.spef
    }
    lappend rerouted_in_repair {*}[repair_with_reroutes [list repair_timing -setup -setup_margin $setup_margin \
        -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal]]
    foreach inst [$block getInsts] {
        if {![dict exists $held_before inst:[$inst getName]]} {
            $inst setDoNotTouch 0
        }
    }
}
set present [cells_by_name]
dict for {name master} $before_repair {
    if {[dict exists $start_cells $name] && ![dict exists $present $name]} {
        puts "the repair removed start cell $name ($master)"
        lappend removed_cells "$name $master"
    }
}
foreach net [$block getNets] {
    if {![dict exists $held_before net:[$net getName]]} {
        $net setDoNotTouch 0
    }
}
set repair_added {}
set repair_resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    if {![dict exists $copied_masters $name]} {
        lappend repair_added $name
    } elseif {[dict get $copied_masters $name] ne [[$inst getMaster] getName]} {
        lappend repair_resized $name
    }
}
puts "repair: [llength $repair_resized] new cells resized, [llength $repair_added] cells added"
set present [cells_by_name]
set repaired_slack [slack_through [lmap name [concat [dict keys $copied_masters] $repair_added] {
    expr {[dict exists $present $name] ? [dict get $present $name] : [continue]}
}]]
puts "through the new cells after repair: setup and hold $repaired_slack ps"

# Legalization
# The window of fill taken out grows until every new cell finds a place.
global_route -start_incremental
set new_cells {}
set is_new {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![dict exists $start_cells [$inst getName]]} {
        lappend new_cells $inst
        dict set is_new [$inst getId] 1
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getId]]} {
        dict set locked $inst [$inst getPlacementStatus]
    }
}
foreach {window_x window_rows} {3000 2 8000 4 20000 8} {
    foreach inst $new_cells {
        lassign [box $inst] x0 y0 x1 y1
        clear_fill [list [expr {$x0 - $window_x}] [expr {$y0 - $window_rows * $row_height}] \
            [expr {$x1 + $window_x}] [expr {$y1 + $window_rows * $row_height}]]
    }
    dict for {inst status} $locked {
        if {![dict exists $destroyed_fillers $inst]} {
            $inst setPlacementStatus LOCKED
        }
    }
    set failed [catch {detailed_placement} message]
    dict for {inst status} $locked {
        if {![dict exists $destroyed_fillers $inst]} {
            $inst setPlacementStatus $status
        }
    }
    if {!$failed} {
        break
    }
    if {$window_x == 20000} {
        error "new cells found no place: $message"
    }
}
set new_by_bucket {}
foreach inst [concat $new_cells $grown] {
    clear_fill [box $inst]
    foreach key [bucket_keys [box $inst]] {
        dict lappend new_by_bucket $key $inst
    }
}

set restored 0
dict for {name filler} $removed_fillers {
    lassign $filler master location orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    set clash 0
    foreach key [bucket_keys [box $inst]] {
        if {![dict exists $new_by_bucket $key]} {
            continue
        }
        foreach other [dict get $new_by_bucket $key] {
            if {[overlaps [box $inst] [box $other]]} {
                set clash 1
            }
        }
    }
    if {$clash} {
        odb::dbInst_destroy $inst
    } else {
        $inst setPlacementStatus PLACED
        dict unset removed_fillers $name
        incr restored
    }
}
puts "$restored fill cells put back, [dict size $removed_fillers] gave way to new cells"
set added_cells $new_cells

# Cells added and moved stay within the specification's 400. A patch over it
# is still laid out, so that the level's other checks can be judged; the
# count goes to the report, and sign-off's goal on cells_added fails it.
set moved {}
set resized {}
set present [cells_by_name]
dict for {name start_cell} $start_cells {
    if {![dict exists $present $name]} {
        continue
    }
    set inst [dict get $present $name]
    lassign $start_cell location orient master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved $name
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    }
}
if {[llength $added_cells] + [llength $moved] > $cell_limit} {
    set families {}
    foreach inst $added_cells {
        dict incr families [cell_family [[$inst getMaster] getName]]
    }
    puts "cells added by kind: $families"
    puts "OVER THE LIMIT: [llength $added_cells] cells added and [llength $moved] moved, over $cell_limit"
}

# Global routing
# A net whose pins changed, or whose cells moved or took another size, loses
# its wire and gets new guides. Every other net keeps the guides of the start
# database, also at a cell that only took another flavor.
set changed_cells {}
foreach name $moved {
    dict set changed_cells $name 1
}
foreach name $resized {
    if {[without_flavor [[[dict get $present $name] getMaster] getName]] ne [without_flavor [lindex [dict get $start_cells $name] 2]]} {
        dict set changed_cells $name 1
    }
}
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
            set changed 1
        }
    }
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        lappend unrouted $name
    }
}
puts "wires of [llength $unrouted] nets taken out"
global_route -end_incremental -congestion_report_file $out/congestion.rpt \
    -congestion_iterations $eco_congestion_iterations -allow_congestion -verbose
if {$stop_before_route} {
    estimate_parasitics -global_routing
    foreach corner $corners {
        read_spef -corner $corner $out/unchanged.spef
    }
    set_case_analysis 0 [get_ports $scan_enable_port]
    puts "stop before detailed routing: [llength $unrouted] nets to route"
    puts "nets renewed after RSZ-0074 in the repair: [llength $rerouted_in_repair] $rerouted_in_repair"
    puts "through the new cells: setup and hold [slack_through $added_cells] ps"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -digits 1
    report_check_types -max_slew -max_capacitance -violators -digits 1
    clear_access
    write_db $out/$design.global_route.odb
    exit
}

# Detailed routing
# Every other wire goes too, and each net is routed again on its guides. In
# each routing window the router takes the end of a kept wire that lies on a
# pin of its net as that pin's connection, and stops on DRT-1231 when none
# of the pin's access points lies inside the window, as where a start wire
# ends on a pin's metal at a window edge beside the access point that it
# was routed to. Held as special nets, kept wires are also fixed shapes to
# the pin access of the cells around them.
set kept_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    if {![llength [$net getGuides]]} {
        error "net [$net getName] has a wire and no route guides"
    }
    odb::dbWire_destroy [$net getWire]
    incr kept_wires
}
puts "wires of $kept_wires unchanged nets taken out, their guides kept"

proc peak_memory {} {
    set channel [open /proc/self/status]
    regexp {VmHWM:\s+(\d+)} [read $channel] -> kilobytes
    close $channel
    format "%.1f GB" [expr {$kilobytes / 1048576.0}]
}

proc route_design {} {
    detailed_route -output_drc $::out/drc.rpt -droute_end_iter $::route_iterations -verbose 1
}

clear_access
set route_start [clock seconds]
tee -file $out/route.log route_design
set route_seconds [expr {[clock seconds] - $route_start}]
set route_markers [llength [marker_lines $out/drc.rpt]]
puts "detailed routing: $route_seconds s, $route_markers markers, peak resident memory of the session [peak_memory]"
# A net with pins on two or more cells and no wire is open.
set open_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open_nets [$net getName]
    }
}
puts "nets without a wire after routing: [llength $open_nets] $open_nets"

check_antennas -report_file $out/antenna.rpt

# Fill, where the changes left gaps
# Only the sites that a start cell or a fill cell held before the ECO can be
# empty now: those of fill cells that gave way, and of start cells that were
# removed, resized or moved. Each such box is filled again in its rows, the
# widest fill cell first, in the row's orientation. (filler_placement would
# take up the whole block again, about 626,000 fill cells, and had not ended
# after 20 minutes on run 11's database.)
set present [cells_by_name]
dict for {name start_cell} $start_cells {
    lassign $start_cell location orient master
    set inst [expr {[dict exists $present $name] ? [dict get $present $name] : "NULL"}]
    if {$inst ne "NULL" && [$inst getLocation] eq $location && [[$inst getMaster] getName] eq $master} {
        continue
    }
    set master [$db findMaster $master]
    lassign $location x y
    lappend fill_windows [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
}
set row_at {}
set row_y0 {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    dict lappend row_at [$row_box yMin] $row
    set row_y0 [expr {$row_y0 eq "" ? [$row_box yMin] : min($row_y0, [$row_box yMin])}]
}
# the first row that a box overlaps
proc first_row {y0} {
    expr {$::row_y0 + ($y0 - $::row_y0) / $::row_height * $::row_height}
}
# the windows of each row, merged
set row_windows {}
foreach window $fill_windows {
    lassign $window x0 y0 x1 y1
    for {set y [first_row $y0]} {$y < $y1} {incr y $row_height} {
        dict lappend row_windows $y [list $x0 $x1]
    }
}
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    lassign [box $inst] x0 y0 x1 y1
    for {set y [first_row $y0]} {$y < $y1} {incr y $row_height} {
        if {[dict exists $row_windows $y]} {
            dict lappend occupied $y [list $x0 $x1]
        }
    }
}
proc merge_intervals {intervals} {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval x0 x1
        if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
        } else {
            lappend merged [list $x0 $x1]
        }
    }
    return $merged
}
set fill_masters [lsort -integer -decreasing -index 0 [lmap name [lrange $filler_cells 0 1] {
    list [[$db findMaster $name] getWidth] [$db findMaster $name]
}]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set filled 0
set fill_sites 0
dict for {y windows} $row_windows {
    set taken [expr {[dict exists $occupied $y] ? [merge_intervals [dict get $occupied $y]] : {}}]
    foreach window [merge_intervals $windows] {
        lassign $window w0 w1
        # the free intervals of the window
        set free {}
        set cursor $w0
        foreach interval $taken {
            lassign $interval t0 t1
            if {$t1 <= $cursor || $t0 >= $w1} {
                continue
            }
            if {$t0 > $cursor} {
                lappend free [list $cursor $t0]
            }
            set cursor [expr {max($cursor, $t1)}]
        }
        if {$cursor < $w1} {
            lappend free [list $cursor $w1]
        }
        foreach interval $free {
            lassign $interval x0 x1
            set row NULL
            if {[dict exists $row_at $y]} {
                foreach candidate [dict get $row_at $y] {
                    set row_box [$candidate getBBox]
                    if {[$row_box xMin] <= $x0 && $x1 <= [$row_box xMax]} {
                        set row $candidate
                    }
                }
            }
            if {$row eq "NULL" || ($x0 - [[$row getBBox] xMin]) % $site_width || ($x1 - $x0) % $site_width} {
                error "a gap at [expr {$x0 / double($dbu)}] to [expr {$x1 / double($dbu)}] um, y [expr {$y / double($dbu)}] um, lies on no row's sites"
            }
            set x $x0
            foreach entry $fill_masters {
                lassign $entry width master
                while {$x + $width <= $x1} {
                    set inst [odb::dbInst_create $block $master ${level}_FILLER_[incr filled]]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x $y
                    $inst setPlacementStatus PLACED
                    incr x $width
                }
            }
            incr fill_sites [expr {($x1 - $x0) / $site_width}]
        }
    }
}
puts "fill: $filled fill cells on $fill_sites sites in [dict size $row_windows] rows"
check_placement -verbose
global_connect
check_supplies -grid

# Name lookup
# The database's table of instance names loses entries during the stage. In
# run 14 findInst found neither the chain flip-flop
# u_lru.g_set[92].left_bit_reg nor three fill cells, also in the written
# database once read again, and sign-off's extraction then missed the
# flip-flop's pins (parasitics failed on its nets). An instance renamed and
# named back is entered again; a lost net stops the stage.
set relinked [concat $relinked [relink_names]]
puts "instances entered again in the name lookup: [llength $relinked] $relinked"

# The database is written before the extraction below, which rewrites every
# wire (run 16): the next ECO stage starts from it. flow/eco_finish.tcl
# applies the flavor swaps of swaps.txt to it in a session of its own and
# writes the level's database.
write_db $out/unextracted.odb

# Flavor swaps on extracted parasitics
# The stage's repair ran on global-route parasitics, which in run 13 read
# setup 220 ps better than extraction after routing. As in the flow's repair
# stage, cells on failing paths then take another flavor of the same layout,
# which changes no wire: the next faster one for setup, the next slower one
# for hold, each only where the other check keeps its margin. Registers keep
# their flavor, as the clock tree's sinks. (repair_timing with the vt_swap
# move alone inserted five buffers despite -skip_buffering in run 13 and
# stopped in its parasitic update on DRT-0297, so the swaps are the flow's
# own.)
# Nets rerouted, counted before the extraction, which rewrites every wire.
set rerouted 0
foreach net [$block getNets] {
    set wire [$net getWire]
    set print [expr {$wire eq "NULL" ? "" : [wire_print $wire]}]
    set before [expr {[dict exists $start_wires [$net getName]] ? [dict get $start_wires [$net getName]] : ""}]
    if {$print ne $before} {
        incr rerouted
    }
}
source flow/flavors.tcl
read_routed_parasitics $out/$design.spef
puts "on extracted parasitics before flavor swaps:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set routed_before_swaps [lmap delay {max min} {
    format %.1f [get_property [lindex [find_timing_paths -path_delay $delay] 0] slack]
}]
proc keeps_flavor {inst} {
    is_register [[$inst getMaster] getName]
}
set flavor_before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set flavor_before $inst [[$inst getMaster] getName]
    }
}
for {set round 0} {$round < 8 && [swap_round max {R L SL} $repair_setup_margin $repair_hold_margin keeps_flavor]} {incr round} {}
for {set round 0} {$round < 8 && [swap_round min {SL L R} $repair_hold_margin $repair_setup_margin keeps_flavor]} {incr round} {}
set flavor_swaps {}
dict for {inst master} $flavor_before {
    if {[[$inst getMaster] getName] ne $master} {
        lappend flavor_swaps "[$inst getName] $master [[$inst getMaster] getName]"
    }
}
set channel [open $out/swaps.txt w]
puts $channel [join $flavor_swaps "\n"]
close $channel
puts "flavor swaps after routing: [llength $flavor_swaps] cells, no wire changed"

# The DEF, from which the GDS is streamed, is written by flow/eco_finish.tcl
# from the level's database: written here, after the extraction, its wires
# differed from the database's (run 17: sign-off's LVS missed 120,681 of the
# database's wires in the GDS).
write_verilog $out/$design.v
write_sdc $out/$design.func.sdc

# report
set new_fillers [llength [lmap inst [$block getInsts] {
    expr {[string match ${level}_FILLER_* [$inst getName]] ? $inst : [continue]}
}]]
set lines {}
lappend lines "ECO $level from $start with $netlist"
lappend lines "endpoints changed: [llength $changed]"
foreach endpoint $changed {
    lappend lines "  [lindex $endpoint 1] [lindex $endpoint 2]"
}
lappend lines "flip-flops added: [llength $added_registers] $added_registers"
lappend lines "flip-flops removed: [llength $removed_registers] $removed_registers"
lappend lines "cells added: [llength $added_cells]"
foreach inst $added_cells {
    lassign [cell_centre $inst] x y
    lappend lines [format "  %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
lappend lines "cells removed: [llength $removed_cells]"
foreach cell $removed_cells {
    lappend lines "  $cell"
}
lappend lines "cells resized: [llength $resized] $resized"
lappend lines "cells moved: [llength $moved] $moved"
lappend lines "cells added and moved: [expr {[llength $added_cells] + [llength $moved]}] of at most $cell_limit"
lappend lines "fill cells removed: [dict size $removed_fillers], added: $new_fillers"
lappend lines "new cells resized by repair: [llength $repair_resized] $repair_resized"
lappend lines "cells added by repair: [llength $repair_added] $repair_added"
lappend lines "input ports given a buffer: [llength $port_buffers_added] $port_buffers_added"
lappend lines "buffers that became delay cells for hold: [llength $buffers_delayed]"
foreach line $buffers_delayed {
    lappend lines "  $line"
}
lappend lines "slack on extracted parasitics before flavor swaps: setup and hold $routed_before_swaps ps"
lappend lines "cells swapped to another flavor after routing: [llength $flavor_swaps] (swaps.txt)"
lappend lines "instances entered again in the name lookup: [llength $relinked] $relinked"
lappend lines "wires taken out: [llength $unrouted] changed nets before the global route, $kept_wires other nets before detailed routing"
lappend lines "nets rerouted: $rerouted"
lappend lines "changed nets renewed for the global route: $renewed_nets, and after RSZ-0074 in the repair: [llength $rerouted_in_repair] $rerouted_in_repair"
lappend lines "detailed routing: $route_seconds s, peak resident memory of the session [peak_memory]"
lappend lines "router markers left: $route_markers"
lappend lines "nets without a wire after routing: [llength $open_nets] $open_nets"
lappend lines {*}$joined
set channel [open $out/eco.rpt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

# The [frozen] table for this level's sign-off, which its configuration
# includes. Each exception is a start cell that the ECO removed with the
# logic that the new logic replaces, or a new flip-flop, which is a new sink
# of the clock tree. Sign-off's placement check does not count fill cells.
set entries {}
foreach cell $removed_cells {
    lassign $cell name master
    set kind [expr {[is_register $master] ? "flip-flop" : "gate"}]
    lappend entries [list $name "$kind removed ($master), its logic replaced by the ECO"]
}
foreach name $added_registers {
    set inst [inst_named $name]
    set leaf [[$inst findITerm CLK] getNet]
    lappend entries [list $name "new flip-flop ([[$inst getMaster] getName]) on clock leaf [$leaf getName]"]
}
set channel [open $out/frozen.toml w]
puts $channel {[frozen]}
puts $channel "start = \"$start\""
puts $channel {keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]}
puts $channel "except = \["
foreach entry $entries {
    lassign $entry name why
    puts $channel "    '$name',  # $why"
}
puts $channel "\]"
puts $channel "reason = \"$level: [llength $removed_cells] start cells removed with the logic that the new logic replaces, and\
    [llength $added_registers] new flip-flops, each on an existing clock leaf and in an existing scan chain; the comment beside\
    each name gives its own cause\""
close $channel

# timing on extracted parasitics, read after the flavor swaps above
report_stage $level/final
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $out/hold_fast.rpt
report_worst_slack -min -digits 1 >> $out/summary.rpt
set routed_slack [slack_through $added_cells]
set channel [open $out/eco.rpt a]
puts $channel "through the new cells on placement parasitics after repair: setup and hold $repaired_slack ps"
puts $channel "through the new cells on extracted parasitics: setup and hold $routed_slack ps"
close $channel
puts "through the new cells on extracted parasitics: setup and hold $routed_slack ps"
foreach corner $corners {
    foreach delay {max min} {
        puts "worst $delay slack at $corner:"
        report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1 -digits 1
    }
}
