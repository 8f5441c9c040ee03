yosys -import
source flow/settings.tcl
package require json

set out build/synth
file mkdir $out

# views
set base_libs [cell_libs $synth_corner $synth_base_vt]
set fast_libs [cell_libs $synth_corner $synth_fast_vt]
foreach file [concat $base_libs $fast_libs $macro_libs] {
    read_liberty -lib -overwrite $file
}

# sources
set channel [open design.json]
set config [json::json2dict [read $channel]]
close $channel
set sources [dict get $config files]
if {![llength $sources]} {
    set sources [lsort [glob rtl/*.v]]
}
read_slang -D SYNTHESIS --keep-hierarchy --top $design {*}$sources
hierarchy -check -top $design

# The decoder and resolver map to LVT and the rest to RVT, so the two keep
# their own modules until technology mapping.
set modules [tee -q -s result.string select -list-mod *]
set fast_modules {}
foreach name $synth_fast_modules {
    if {[llength [lsearch -all -glob $modules $name*]]} {
        lappend fast_modules $name*
    }
}
foreach pattern $fast_modules {
    setattr -mod -set keep_hierarchy 1 $pattern
}

synth -top $design -flatten -noabc
opt_clean -purge

# keep the registers' names
yosys rename -wire -suffix _reg t:\$_*DFF*

# flip-flops
set dont_use_args [concat {*}[lmap cell $synth_dont_use {list -dont_use $cell}]]
dfflibmap -liberty [lsearch -inline -glob $base_libs *SEQ*] {*}$dont_use_args $design
foreach pattern $fast_modules {
    dfflibmap -liberty [lsearch -inline -glob $fast_libs *SEQ*] {*}$dont_use_args $pattern
}
opt -purge

# ABC crashes on a library merged from several files (read_lib -m, and the
# merged SCL that yosys caches), so it gets one Liberty file for each Vt.
proc merge_liberty {target files} {
    set cells {}
    foreach file $files {
        set channel [open $file rb]
        if {[file extension $file] eq ".gz"} {
            zlib push gunzip $channel
        }
        fconfigure $channel -translation auto
        set text [read $channel]
        close $channel
        set first [lindex [regexp -inline -indices {\n\s*cell\s*\(} $text] 0 0]
        if {![info exists header]} {
            set header [string range $text 0 $first-1]
        }
        append cells [string range $text $first [string last "\}" $text]-1]
    }
    set channel [open $target w]
    puts $channel "$header$cells\n\}"
    close $channel
    return $target
}

proc abc_constraints {target driver load} {
    set channel [open $target w]
    puts $channel "set_driving_cell $driver"
    puts $channel "set_load $load"
    close $channel
    return $target
}

# logic
libcache -scl -disable
# ABC buffers the decoder and resolver only. The rest has its wide nets
# buffered in placement on real wire loads, since ABC sizes its buffers for
# no wire and they took 3,000 cells of the starting utilization.
set mapping "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;&get,-n;&dch,-f;&nf,-D,$synth_period_ps;&put"
set sizing "topo;upsize,-c,-D,$synth_period_ps;dnsize,-c,-D,$synth_period_ps;stime,-p"
set fast_script "$mapping;buffer,-c;$sizing"
set base_script "$mapping;$sizing"
set fast_lib [merge_liberty $out/$synth_fast_vt.lib [lsearch -all -inline -not $fast_libs *SEQ*]]
set fast_driver [string map [list _R _$vt_suffix($synth_fast_vt)] $synth_driver]
set fast_constraints [abc_constraints $out/$synth_fast_vt.constr $fast_driver $synth_load_ff]
foreach pattern $fast_modules {
    abc -script $fast_script -liberty $fast_lib -constr $fast_constraints {*}$dont_use_args $pattern
}
set base_lib [merge_liberty $out/$synth_base_vt.lib [lsearch -all -inline -not $base_libs *SEQ*]]
set base_constraints [abc_constraints $out/$synth_base_vt.constr $synth_driver $synth_load_ff]
abc -script $base_script -liberty $base_lib -constr $base_constraints {*}$dont_use_args $design

# one flat netlist
foreach pattern $fast_modules {
    setattr -mod -unset keep_hierarchy $pattern
}
flatten
setundef -zero
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# reports
set stat_args [concat {*}[lmap file [concat $base_libs $fast_libs $macro_libs] {list -liberty $file}]]
tee -o $out/check.rpt check -assert -mapped
tee -o $out/cells.rpt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
