source flow/session.tcl
read_db build/pdn/$design.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Every DFFHQN becomes the SDFH of the same drive and Vt. Until the chains are
# stitched by location after global placement, SI shares the D net, so that a
# flip-flop takes the same data with scan_en high or low, and SE is scan_en.
set enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set scan_name ""
    foreach {flop scan} $scan_swap {
        if {[string match $flop\_* $name]} {
            set scan_name [string map [list $flop $scan] $name]
        }
    }
    if {$scan_name eq ""} {
        continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "no scan flip-flop $scan_name for [$inst getName]"
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SI] connect [dict get $nets D]
    [$scan_inst findITerm SE] connect $enable
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    foreach {flop scan} $scan_swap {
        if {[string match $flop\_* [[$inst getMaster] getName]]} {
            incr left
        }
    }
}
if {$left} {
    error "$left flip-flops have no scan twin"
}
puts "swapped $swapped flip-flops for scan flip-flops"

global_connect
read_timing_views
read_constraints
check_constraints scan
check_supplies
save_stage scan
report_design_area
