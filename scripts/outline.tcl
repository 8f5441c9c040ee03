source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog build/synth/$design.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {master} {
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
}

# cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
        continue
    }
    set name [$master getName]
    foreach {flop scan} $scan_swap {
        if {[string match $flop* $name]} {
            set master [$db findMaster [string map [list $flop $scan] $name]]
        }
    }
    set cell_area [expr {$cell_area + [area $master]}]
}

# The box keeps the plan's 3:2 aspect and the ITLB takes the northeast quarter,
# so the L is three quarters of the box.
set core_area [expr {($cell_area + $macro_area) / ($target_utilization / 100.0)}]
set core_height [expr {sqrt($core_area / (0.75 * 1.5))}]
set core_width [expr {1.5 * $core_height}]

# snap to rows and sites
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set rows [expr {2 * round($core_height / $row_height / 2)}]
set sites [expr {2 * round($core_width / $site_width / 2)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set lower_leg [expr {$core_margin + $rows / 2 * $row_height}]
set west_leg [expr {$core_margin + $sites / 2 * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set l_area [expr {$core_width * $core_height - ($die_width - $core_margin - $west_leg) * ($die_height - $core_margin - $lower_leg)}]

# the SRAM row must fit the west leg with a column of at least 14 um beside it
set row_width 0.0
foreach column $macro_row {
    lassign $column kind value
    if {$kind eq "channel"} {
        set row_width [expr {$row_width + $value}]
    } else {
        set row_width [expr {$row_width + [[$db findMaster $kind] getWidth] / double($dbu)}]
    }
}
set free_column [expr {$west_leg - $core_margin - $row_width - $macro_halo}]
if {$free_column < 14} {
    error "the west leg leaves [format %.1f $free_column] um beside the SRAM row"
}

puts [format "standard cells %.1f um2, macros %.1f um2, L core %.1f um2, utilization %.2f%%" \
    $cell_area $macro_area $l_area [expr {100 * ($cell_area + $macro_area) / $l_area}]]
puts [format "column beside the SRAM row %.1f um" $free_column]
puts "set die_width [format %.3f $die_width]"
puts "set die_height [format %.3f $die_height]"
puts "set west_leg_width [format %.3f $west_leg]"
puts "set lower_leg_height [format %.3f $lower_leg]"
