# NETS
proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {__(clk)?(buf|inv|bufbuf|bufinv)_\d+$} [[$inst getMaster] getName]]
}

# The net that a chain of buffers and inverters starts from.
proc root_net {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Whether a net reaches a reset or set pin, through buffers at most.
proc reaches_reset {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 4096} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
                return 1
            }
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [is_buffer $inst] && [[$inst getFirstOutput] getNet] ne "NULL"} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    return 0
}

# CLOCK DOMAINS
# A flop's domain is the clock port found by walking back from its CLK pin
# through clock gates, buffers and inverters.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
        } elseif {[is_buffer $inst]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

proc flop_domains {} {
    set domain [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {__s?e?df} [[$inst getMaster] getName]]} {
            set port [clock_port [$inst findITerm CLK]]
            if {$port ni {clk hclk}} {
                error "scan: no clock port found for [$inst getName]"
            }
            dict set domain $inst $port
        }
    }
    return $domain
}

# SYNCHRONIZERS
# A flop takes an asynchronous input when its D comes from the other clock,
# from a constant or from a reset.
proc takes_asynchronous_input {inst domain} {
    set input [[$inst findITerm D] getNet]
    if {$input eq "NULL"} {
        return 1
    }
    set root [root_net $input]
    set source [driver_of $root]
    if {$source eq ""} {
        return [expr {[llength [$root getBTerms]] == 0 || [reaches_reset $root]}]
    }
    set source_inst [$source getInst]
    if {[regexp {__conb_} [[$source_inst getMaster] getName]]} {
        return 1
    }
    if {[dict exists $domain $source_inst] && [dict get $domain $source_inst] ne [dict get $domain $inst]} {
        return 1
    }
    return [reaches_reset $root]
}

# The flop that a flop alone feeds, by its D pin, in the same clock domain.
proc only_follower {inst domain} {
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
        return ""
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        return ""
    }
    set next [[lindex $loads 0] getInst]
    if {![dict exists $domain $next] || [dict get $domain $next] ne [dict get $domain $inst]} {
        return ""
    }
    return $next
}

# A synchronizer is a flop with an asynchronous input followed by the flops
# that each feed only the next one, in order.
proc synchronizers {domain} {
    set found {}
    dict for {inst port} $domain {
        if {![takes_asynchronous_input $inst $domain]} continue
        set stages [list $inst]
        set next [only_follower $inst $domain]
        while {$next ne "" && $next ni $stages && [llength $stages] < 8} {
            lappend stages $next
            set next [only_follower $next $domain]
        }
        if {[llength $stages] > 1} {
            lappend found $stages
        }
    }
    return $found
}
