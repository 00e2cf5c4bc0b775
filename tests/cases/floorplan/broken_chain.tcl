# Open the scan input of a flop early in chain 2
# fails: chains

set net [[$block findBTerm {scan_in[2]}] getNet]
for {set position 0} {$position < 100} {incr position} {
    set next ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set next [$iterm getInst]
        }
    }
    if {$next eq ""} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set net [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        continue
    }
    set net [[$next findITerm QN] getNet]
}
[$next findITerm SI] disconnect
