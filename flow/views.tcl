source flow/session.tcl
# VIEWS_DATABASE is a level's final database, VIEWS_OUT its views folder.
set out $::env(VIEWS_OUT)
file mkdir $out
read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# abstract
# Every layer that the block uses is obstructed over the whole bounding box.
# The kit's technology LEF has no overlap layer, so the abstract cannot give
# the L outline, and the ITLB quarter is obstructed on every routing layer as
# in the database.
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# netlists
# The main netlist leaves out the cells without a signal pin (taps, and fill
# and decap where present), which have no model for simulation or timing. The
# LVS netlist keeps them, with the supply connections.
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal_pins 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {!$signal_pins} {
        lappend physical_only [$master getName]
    }
}
set physical_only [lsort -unique $physical_only]
puts "cells left out of $design.v: $physical_only"
write_verilog -remove_cells $physical_only $out/$design.v
write_verilog -include_pwr_gnd $out/$design.lvs.v

# pin order
# The order is written at floorplan. Pins are fixed from there on, so each
# must still stand where the file places it.
set channel [open build/floorplan/pin_order.txt]
set rows [lsearch -all -inline -not -glob [lrange [split [string trim [read $channel]] "\n"] 1 end] "#*"]
close $channel
set listed {}
foreach row [lrange $rows 1 end] {
    lassign [split $row "\t"] edge index layer x y name
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "pin order names $name, which the final database does not have"
    }
    set pin [lindex [$term getBPins] 0]
    set box [$pin getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set pin_layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    if {$pin_layer ne $layer || abs($center_x - $x) > 0.001 || abs($center_y - $y) > 0.001} {
        error [format "%s is on %s at %.3f %.3f, the pin order gives %s at %s %s" $name $pin_layer $center_x $center_y $layer $x $y]
    }
    lappend listed $name
}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getName] ni $listed} {
        error "[$term getName] is missing from the pin order"
    }
}
file copy -force build/floorplan/pin_order.txt $out/$design.pin_order.txt

# parasitics
# The kit has one set of extraction rules, so both corners get the same SPEF.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {!$routed} {
    error "no signal net is routed, so there is nothing to extract"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $view_corners {
    write_spef $out/${design}_$corner.spef
    if {![file exists $out/${design}_$corner.spef] || ![file size $out/${design}_$corner.spef]} {
        error "no SPEF written for the $corner corner"
    }
}
