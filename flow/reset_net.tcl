# Returns the net that the named reset synchronizer drives: the output of
# the test bypass mux whose A0 input is the synchronizer's last stage.
proc reset_sync_net {sync} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match "$sync.stage*" [$inst getName]]} continue
        set output [$inst findITerm Q]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            set load [$iterm getInst]
            if {[string match *__mux2_* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
                return [[$load findITerm X] getNet]
            }
        }
    }
    error "reset_sync_net: no bypass mux after $sync"
}
