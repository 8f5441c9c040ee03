# every logic cell that has an SLVT twin swapped to it, far above the share
set db [ord::get_db]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL twin]} {
        set master [$db findMaster $twin]
        if {$master ne "NULL" && $master ne ""} {
            $inst swapMaster $master
        }
    }
}
