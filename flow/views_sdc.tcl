source flow/session.tcl
set mode $::env(MODE)
set out $::env(VIEWS_OUT)
read_db $::env(VIEWS_DATABASE)
read_timing_views
foreach corner $corners {
    read_spef -corner $corner $out/${design}_$corner.spef
}

# constraints after the tree, with the reference pins that they resolve to
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set written $out/$design.$mode.sdc
write_sdc -no_timestamp $written.new

# write_sdc gives no units, and a reader that assumes ns would take every
# figure a thousand times too large.
set source [open $written.new]
set text [read $source]
close $source
set target [open $written w]
puts $target "set_units -time ps -capacitance fF"
puts -nonewline $target $text
close $target
file delete $written.new
