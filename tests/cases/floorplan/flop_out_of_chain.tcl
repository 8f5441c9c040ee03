# flip-flop 6 of chain 0 takes the scan input of flip-flop 5, and flip-flop 5 takes its D as SI, so that it is in no chain
set channel [open build/chains/chains.txt]
foreach line [split [read $channel] "\n"] {
    set fields [split $line " "]
    if {[string index $line 0] ne "#" && [llength $fields] == 4 && [lindex $fields 0] == 0 && [lindex $fields 1] in {5 6}} {
        set bypassed([lindex $fields 1]) [$scan_block findInst [lindex $fields 2]]
    }
}
close $channel
set chain_net [[$bypassed(5) findITerm SI] getNet]
[$bypassed(6) findITerm SI] disconnect
[$bypassed(6) findITerm SI] connect $chain_net
[$bypassed(5) findITerm SI] disconnect
[$bypassed(5) findITerm SI] connect [[$bypassed(5) findITerm D] getNet]
