source flow/session.tcl
read_db build/floorplan/$design.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net $supply_power -pin_pattern {^VDD$} -power
add_global_connection -net $supply_ground -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power $supply_power -ground $supply_ground

# Rails on M1 and M2 along the rows, straps on M9 and via stacks from the rails
# to M9. The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains Core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width(M9) -spacing $strap_spacing(M9) \
    -pitch $mesh_pitch -offset $strap_offset(M9)
add_pdn_connect -grid core -layers {M1 M2}
# A stack as wide as the M9 strap lands on M3, M5 and M7 at every rail and
# closes those vertical tracks along the whole strap. Two cuts a stack carry
# a rail's current and leave the tracks beside them free.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $via_cut_pitch -max_columns $rail_via_columns

# SRAMs: their M4 supply pins join the M9 straps that cross them. A halo here
# would cut the straps that pass beside a macro. A stack as wide as the strap
# would leave 1.6 um of M7, over the deck's largest M7 width of 0.64 um.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains Core -halo 0
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $via_cut_pitch -max_columns $rail_via_columns

pdngen

# M8 straps lie on one power and one ground rail in each mesh pitch, and join
# M9 through those rails' via stacks. pdngen refuses any via stack that passes
# near one of its own M8 straps, so these are drawn after it. The two rails
# are three rows apart, since straps 0.288 um wide on neighbouring rails,
# 0.27 um apart, would overlap and short the supplies.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rails_per_pitch [expr {round($mesh_pitch * $dbu) / $row_height}]
set half_width [expr {round($strap_width(M8) * $dbu / 2)}]
set m8 [$tech findLayer M8]
foreach net [list $supply_power $supply_ground] {
    set straps [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M2" || [$box getWireShapeType] ne "FOLLOWPIN"} {
                continue
            }
            set center [expr {([$box yMin] + [$box yMax]) / 2}]
            set rail [expr {($center - round($core_margin * $dbu) + $row_height / 2) / $row_height}]
            if {($rail - $strap_first_rail(M8)) % $rails_per_pitch in $strap_rails(M8)} {
                odb::dbSBox_create $straps $m8 [$box xMin] [expr {$center - $half_width}] \
                    [$box xMax] [expr {$center + $half_width}] STRIPE
            }
        }
    }
}

# The grid keeps out of the ITLB quarter.
set itlb [lmap value [list $west_leg_width $lower_leg_height $die_width $die_height] {expr {round($value * $dbu)}}]
foreach net [list $supply_power $supply_ground] {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] > [lindex $itlb 0] && [$box yMax] > [lindex $itlb 1]} {
                error "$net has a grid shape over the ITLB quarter at [$box xMin] [$box yMin]"
            }
        }
    }
}

check_supplies -grid
save_stage pdn
