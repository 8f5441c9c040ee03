# three delay cells between the clk_fabric pin and its tree
set term [$block findBTerm clk_fabric]
set box [[lindex [$term getBPins] 0] getBBox]
set location [list [expr {[$box xCenter] / double([$block getDbUnitsPerMicron])}] 2.0]
for {set cell 0} {$cell < 3} {incr cell} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net [[$term getNet] getName] -location $location \
        -buffer_name fault_delay_$cell -net_name fault_delay_$cell
}
