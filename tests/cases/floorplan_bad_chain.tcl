# Bad case: the head of chain 0 is fed from scan_in[15]

set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[0]}] getNet]
set head ""
while {$head eq ""} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set head $iterm
        } elseif {[[$iterm getMTerm] getName] eq "A"} {
            set net [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}
$head disconnect
$head connect [[$block findBTerm {scan_in[15]}] getNet]
