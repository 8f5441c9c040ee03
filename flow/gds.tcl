source flow/settings.tcl

# The routed DEF and the folder for the GDS are the final stage's unless an
# ECO level names its own.
set def [expr {[info exists ::env(GDS_DEF)] ? $::env(GDS_DEF) : "build/final/$design.def"}]
set out [expr {[info exists ::env(GDS_OUT)] ? $::env(GDS_OUT) : "build/final"}]

# The lyt names its LEFs relative to the DEF's folder.
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt --output $out/klayout.lyt \
    --lef-files {*}$lefs --reference-dir [file dirname $def] >@ stdout 2>@ stderr

# The platform has no layout for the SRAMs, so they stay empty cells.
set cell_gds {}
foreach vt $vts {
    lappend cell_gds $platform/gds/asap7sc7p5t_28_$vt_suffix($vt)_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$def \
    -rd in_files=[join $cell_gds] -rd seal_file= -rd layer_map= \
    -rd tech_file=$out/klayout.lyt -rd out_file=$out/$design.gds \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
