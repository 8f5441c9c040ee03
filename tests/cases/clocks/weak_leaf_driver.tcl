# the clock buffer with the most clock pins below it takes the weakest
# buffer of the library, which slows the edge at its sinks past the
# clock-path slew limit
set weakest ""
set most 0
foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set pins 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            incr pins
        }
    }
    if {$pins > $most} {
        set most $pins
        set weakest $inst
    }
}
if {$weakest eq ""} {
    error "no clock buffer drives a clock pin"
}
puts "[$weakest getName] ([[$weakest getMaster] getName], $most clock pins) becomes BUFx2_ASAP7_75t_R"
$weakest swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
