proc fail {message} {
    puts "hold_buffers: FAIL, $message"
    exit 1
}

set database $::env(HOLD_DB)
if {![file exists $database]} {
    fail "no database $database"
}
read_db $database
set block [ord::get_db_block]

# CELL KINDS
proc passes_through {inst} {
    return [regexp {__(clk)?(buf|inv|bufbuf|bufinv|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc signal_nets {inst direction} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set wanted [expr {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {$wanted && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# FAN-IN
# The input ports and registers behind a net, through every combinational
# cell. Tie cells are constants and end the walk there.
proc sources {net} {
    set ports {}
    set registers 0
    set seen [dict create]
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set driven 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend ports [$bterm getName]
                set driven 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driven 1
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                incr registers
            } elseif {![string match *__conb_* [[$inst getMaster] getName]]} {
                lappend pending {*}[signal_nets $inst in]
            }
        }
        if {!$driven} {
            return -code error "net [$net getName] has no driver"
        }
    }
    return [list [lsort -unique $ports] $registers]
}

# FAN-OUT
# The register pins that a net reaches through buffers and delay cells.
proc register_pins {net} {
    set pins {}
    set seen [dict create]
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                lappend pins [[$iterm getMTerm] getName]
            } elseif {[passes_through $inst]} {
                lappend pending {*}[signal_nets $inst out]
            }
        }
    }
    return [lsort -unique $pins]
}

# HOLD BUFFERS
# Hold repair names every buffer that it inserts holdN.
set buffers {}
set delay_ports 0
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        lappend buffers $inst
    } elseif {[regexp {^input\d+$} [$inst getName]] && [regexp {dly} [[$inst getMaster] getName]]} {
        incr delay_ports
    }
}
if {![llength $buffers]} {
    fail "no instance named holdN in $database"
}

# CLASSES
# A buffer pads a probe_data input when only input ports lie behind it and
# one of them is probe_data, another input when only other ports do, and
# a register path when only registers do. A buffer behind both ports and
# registers cannot be told apart without the timer, so it fails the check.
set counts [dict create probe_data 0 ports 0 internal 0 scan 0 pins 0]
set port_counts [dict create]
foreach entry [lsort -dictionary -index 0 [lmap inst $buffers {list [$inst getName] $inst}]] {
    lassign $entry name inst
    set cell [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
    set inputs [signal_nets $inst in]
    set outputs [signal_nets $inst out]
    if {![passes_through $inst] || [llength $inputs] != 1 || [llength $outputs] != 1} {
        fail "$name ($cell) is not connected as a buffer"
    }
    if {[catch {sources [lindex $inputs 0]} found]} {
        fail "$name cannot be traced, $found"
    }
    lassign $found ports registers
    set buses [lsort -unique [lmap port $ports {regsub {\[\d+\]$} $port {}}]]

    if {[llength $ports] && $registers} {
        fail "$name pads paths from both ports ([join $buses {, }]) and $registers registers"
    } elseif {"probe_data" in $buses} {
        dict incr counts probe_data
        set class probe_data
        set detail [join $ports " "]
    } elseif {[llength $ports]} {
        dict incr counts ports
        dict incr port_counts [join $buses +]
        set class port
        set detail [join $ports " "]
    } elseif {$registers} {
        dict incr counts internal
        set pins [register_pins [lindex $outputs 0]]
        if {"SCD" in $pins} {
            dict incr counts scan
            set class "scan data"
        } else {
            dict incr counts pins
            set class internal
        }
        set detail "$registers registers to [join $pins { }]"
    } else {
        fail "$name has neither a port nor a register behind it"
    }
    puts [format "%-10s %-16s %-11s %s" $name $cell $class $detail]
}

# SUMMARY
set others [lmap {bus count} [lsort -stride 2 -index 0 $port_counts] {format "%s %d" $bus $count}]
set other_text "other ports [dict get $counts ports]"
if {[llength $others]} {
    append other_text " ([join $others {, }])"
}
puts [format "hold_buffers: probe_data %d, %s, internal %d (scan data %d, other pins %d), total %d" \
    [dict get $counts probe_data] $other_text [dict get $counts internal] \
    [dict get $counts scan] [dict get $counts pins] [llength $buffers]]
puts "hold_buffers: port buffers sized to delay cells $delay_ports, not counted"
