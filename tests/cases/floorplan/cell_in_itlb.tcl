# one flip-flop moved into the ITLB quarter
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {round(($west_leg_width + 10) * $dbu)}] [expr {round(($lower_leg_height + 10) * $dbu)}]
        break
    }
}
