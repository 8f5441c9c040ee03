# The start database keeps the pin access points of its own routing, and the
# new cells have none. With that mix the router crashes when it writes its
# access points back (in dbITerm::setAccessPoint), so the whole catalog is
# emptied before detailed routing, and the router finds access afresh for
# the cells of the nets that it routes. No shape changes. A database written
# with the mix cannot be read again (an assertion on a pin's index in odb).
proc clear_access {} {
    set access_slots 0
    set masters {}
    foreach inst [$::block getInsts] {
        set access_slots [expr {max($access_slots, [$inst getPinAccessIdx] + 1)}]
        $inst setPinAccessIdx -1
        dict set masters [$inst getMaster] 1
    }
    foreach master [dict keys $masters] {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                for {set slot 0} {$slot < $access_slots} {incr slot} {
                    $mpin clearPinAccess $slot
                }
            }
        }
    }
    foreach point [$::block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
}

# A short print of a wire, to tell a rerouted net
proc wire_print {wire} {
    set count [$wire count]
    set print $count
    foreach index [list 0 [expr {$count / 3}] [expr {2 * $count / 3}] [expr {$count - 1}]] {
        lappend print [$wire getData $index]
    }
    return $print
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# The lines of a router's marker report that name the marker's sources
proc marker_lines {file} {
    if {![file exists $file]} {
        return {}
    }
    set channel [open $file]
    set lines [lsearch -all -inline [split [read $channel] "\n"] "*srcs:*"]
    close $channel
    return $lines
}
