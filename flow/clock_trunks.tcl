# registers on a trunk
# The tree builder can leave a register on a net that also drives the
# buffers of the level below (run 27c: dc_addr[7]_reg and dc_end[26]_reg on
# the two first-level nets of u_output.out_clock, one level early and behind
# a 60 to 90 um net, which failed port skew by 3.2 ps and the clock pin
# slew limit by 19.1 ps). Such a register moves to the leaf net below that
# trunk whose driver stands within clock_trunk_reach of it, or else takes a
# leaf buffer of its own beside it, of its nearest sibling buffer's size
# (run 28: three page-cross registers stood 50 um from the nearest leaf
# buffer of their slot's tree).
proc clock_buffer_load {inst} {
    expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match clkbuf_sram_* [$inst getName]]}
}
set moved 0
set buffered 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set buffers {}
    set stranded {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[clock_buffer_load $inst]} {
            lappend buffers $inst
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![regexp {^ICG} [[$inst getMaster] getName]]} {
            lappend stranded $iterm
        }
    }
    if {![llength $stranded] || ![llength $buffers]} {
        continue
    }
    set leaf_drivers {}
    foreach inst $buffers {
        set leaf 1
        foreach below [[[$inst findITerm Y] getNet] getITerms] {
            if {![$below isOutputSignal] && [regexp {^(BUF|HB|ICG)} [[[$below getInst] getMaster] getName]]} {
                set leaf 0
            }
        }
        if {$leaf} {
            lappend leaf_drivers $inst
        }
    }
    foreach iterm $stranded {
        set register [$iterm getInst]
        lassign [$register getLocation] x y
        set nearest ""
        set nearest_leaf ""
        foreach driver $buffers {
            lassign [$driver getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $driver
                set nearest_distance $distance
            }
            if {$driver in $leaf_drivers && ($nearest_leaf eq "" || $distance < $leaf_distance)} {
                set nearest_leaf $driver
                set leaf_distance $distance
            }
        }
        $iterm disconnect
        if {$nearest_leaf ne "" && $leaf_distance <= $clock_trunk_reach * $dbu} {
            set leaf_net [[$nearest_leaf findITerm Y] getNet]
            $iterm connect $leaf_net
            incr moved
            puts [format "%s/CLK from %s to %s, %.1f um from its driver" [$register getName] [$net getName] \
                [$leaf_net getName] [expr {$leaf_distance / double($dbu)}]]
        } else {
            incr buffered
            set master [$nearest getMaster]
            set buffer [odb::dbInst_create $block $master clkbuf_trunk_$buffered]
            [$buffer findITerm A] connect $net
            set leaf_net [odb::dbNet_create $block clknet_trunk_$buffered]
            $leaf_net setSigType CLOCK
            [$buffer findITerm Y] connect $leaf_net
            $iterm connect $leaf_net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            puts [format "%s/CLK from %s to its own %s (%s), the nearest leaf buffer %s um away" [$register getName] \
                [$net getName] [$buffer getName] [$master getName] \
                [expr {$nearest_leaf eq "" ? "none" : [format %.1f [expr {$leaf_distance / double($dbu)}]]}]]
        }
    }
}
puts "registers on trunk nets: $moved moved to a leaf net, $buffered given a leaf buffer of their own"
