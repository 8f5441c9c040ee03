# flip-flop 5 of chain 0 and flip-flop 5 of chain 15 trade scan inputs, so that each chain crosses to the other clock
set channel [open build/chains/chains.txt]
foreach line [split [read $channel] "\n"] {
    set fields [split $line " "]
    if {[string index $line 0] ne "#" && [llength $fields] == 4 && [lindex $fields 1] == 5} {
        set traded([lindex $fields 0]) [[$scan_block findInst [lindex $fields 2]] findITerm SI]
    }
}
close $channel
set core_net [$traded(0) getNet]
set fabric_net [$traded(15) getNet]
$traded(0) disconnect
$traded(0) connect $fabric_net
$traded(15) disconnect
$traded(15) connect $core_net
