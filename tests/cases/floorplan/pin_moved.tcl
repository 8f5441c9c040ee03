# dc_valid moved from the east edge to the north edge
place_pin -pin_name dc_valid -layer M5 -location [list 60.012 [expr {$die_height - 0.1}]] -pin_size {0.024 0.2}
