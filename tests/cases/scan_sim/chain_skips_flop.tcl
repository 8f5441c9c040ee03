# flip-flop 11 of chain 3 takes the output of flip-flop 9, so that the chain is one stage shorter than listed
set channel [open build/chains/chains.txt]
foreach line [split [read $channel] "\n"] {
    set fields [split $line " "]
    if {[string index $line 0] ne "#" && [llength $fields] == 4 && [lindex $fields 0] == 3} {
        set member([lindex $fields 1]) [$block findInst [lindex $fields 2]]
    }
}
close $channel
set input [$member(11) findITerm SI]
$input disconnect
$input connect [[$member(9) findITerm QN] getNet]
