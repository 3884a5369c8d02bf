set ::clock_tree_built 1
set input_db $::env(CLOCK_DB)
source flow/open.tcl
set block [ord::get_db_block]
set max_skew $::env(CLOCK_MAX_SKEW)
set max_slew $::env(CLOCK_MAX_SLEW)
set max_latency [dict create slow $::env(CLOCK_MAX_LATENCY_SLOW) fast $::env(CLOCK_MAX_LATENCY_FAST)]
set corners {slow fast}
set failures 0

# PARASITICS
# A routed database is extracted as the layout stages do; a placed one is
# estimated.
source flow/stage.tcl
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_for_timing $::env(LAYOUT_DIR)/clock_report
} else {
    estimate_parasitics -placement
}

# Returns the arrival of the clock's rising edge at a pin, midway between
# early and late, or nothing where that edge does not reach it.
proc rising_arrival {clock corner pin} {
    with_output_to_variable text {report_arrival -scene $corner -digits 5 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc greatest_slew {corner pin} {
    with_output_to_variable text {report_slews -scenes $corner -digits 5 $pin}
    set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::max {*}$values]
}

# CLOCK NETWORK
# Every pin from the port through buffers, inverters and clock gates down
# to the registers and macros.
proc clock_network {port} {
    set block [ord::get_db_block]
    set pending [list [[$block findBTerm $port] getNet]]
    set pins {}
    set sinks {}
    set macros {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[string match *__diode_* [$master getName]]} continue
            lappend pins $pin_name
            if {[$master isBlock]} {
                lappend macros $pin_name
            } elseif {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|dlygate\w+)_\d+$} [$master getName]]} {
                # A cell that antenna repair hangs on a net as a load has
                # no output net, and clocks nothing.
                set output [[$inst findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[string match *__sdlclkp_* [$master getName]]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend pending [[$inst findITerm GCLK] getNet]
                }
            } else {
                lappend sinks $pin_name
            }
        }
    }
    return [list [lsort -unique $pins] [lsort -unique $sinks] [lsort -unique $macros]]
}

# REPORT
puts [format "%-5s %-5s %6s %9s %9s %9s %8s %9s %8s" \
    clock corner sinks "min (ns)" "mean (ns)" "max (ns)" "skew" "macros" "slew"]
foreach clock {clk hclk} {
    lassign [clock_network $clock] pins sinks macros
    foreach corner $corners {
        set arrivals {}
        foreach pin $sinks {
            set arrival [rising_arrival $clock $corner [string map {\\ {}} $pin]]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
        if {[llength $arrivals] != [llength $sinks]} {
            puts "clock_report: $clock reaches [llength $arrivals] of [llength $sinks] register pins at $corner"
            incr failures
            continue
        }
        set macro_arrivals {}
        foreach pin $macros {
            lappend macro_arrivals [rising_arrival $clock $corner [string map {\\ {}} $pin]]
        }
        set all [concat $arrivals $macro_arrivals]
        set low [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set skew [expr {$high - $low}]
        set macro_offset ""
        if {[llength $macro_arrivals]} {
            set macro_mean [expr {[tcl::mathop::+ {*}$macro_arrivals] / [llength $macro_arrivals]}]
            set macro_offset [format %+.3f [expr {$macro_mean - $mean}]]
        }

        set worst_slew 0.0
        set worst_pin ""
        foreach pin $pins {
            set slew [greatest_slew $corner [string map {\\ {}} $pin]]
            if {$slew ne "" && $slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin $pin
            }
        }
        puts [format "%-5s %-5s %6d %9.3f %9.3f %9.3f %8.3f %9s %8.3f" \
            $clock $corner [llength $all] $low $mean $high $skew $macro_offset $worst_slew]
        if {$clock eq "clk" && $high > [dict get $max_latency $corner]} {
            puts "clock_report: $clock insertion delay $high ns at $corner is over [dict get $max_latency $corner] ns"
            incr failures
        }
        if {$skew > $max_skew} {
            puts "clock_report: $clock skew $skew ns at $corner is over $max_skew ns"
            incr failures
        }
        if {$worst_slew > $max_slew} {
            puts "clock_report: $clock slew $worst_slew ns at $worst_pin ($corner) is over $max_slew ns"
            incr failures
        }
    }
}

# MACRO CLOCK PINS
# Each SRAM port's clock pin against the mean of the clk registers, since a
# late macro clock shortens the half cycle from its read data to the
# instruction and trace registers.
lassign [clock_network clk] pins sinks macros
set macro_misses {}
puts "\nmacro clock pins (ns after the clk pin, and against the register mean):"
foreach corner $corners {
    set arrivals [lmap pin $sinks {rising_arrival clk $corner [string map {\\ {}} $pin]}]
    dict set register_mean $corner [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set max_macro_offset $::env(CLOCK_MAX_MACRO_OFFSET)
foreach pin $macros {
    set line [format "  %-60s" [string map {\\ {}} $pin]]
    foreach corner $corners {
        set arrival [rising_arrival clk $corner [string map {\\ {}} $pin]]
        set offset [expr {$arrival - [dict get $register_mean $corner]}]
        append line [format "  %s %.3f (%+.3f)" $corner $arrival $offset]
        if {abs($offset) > $max_macro_offset} {
            lappend macro_misses "clock_report: [string map {\\ {}} $pin] lies [format %+.3f $offset] ns from the register mean at $corner, beyond $max_macro_offset ns"
        }
    }
    puts $line
}
foreach miss $macro_misses {
    puts $miss
    incr failures
}

# WORST BRANCH
# The cells from the port to the latest clk register, with the arrival at
# each cell's output at both corners.
set latest ""
set latest_arrival -1.0
foreach pin [lindex [clock_network clk] 1] {
    set arrival [rising_arrival clk slow [string map {\\ {}} $pin]]
    if {$arrival ne "" && $arrival > $latest_arrival} {
        set latest $pin
        set latest_arrival $arrival
    }
}
set branch [list $latest]
set iterm [$block findITerm $latest]
while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver $candidate
        }
    }
    if {$driver eq ""} {
        break
    }
    set inst [$driver getInst]
    lappend branch "[$inst getName]/[[$driver getMTerm] getName]"
    set iterm [$inst findITerm [expr {[string match *__sdlclkp_* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
        break
    }
}
puts "\nworst clk branch (arrival at ss and ff, ns):"
foreach pin [lreverse $branch] {
    set inst [$block findInst [file dirname $pin]]
    set master [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]
    lassign [$inst getLocation] x y
    puts [format "  %-72s %-28s %7.1f %7.1f %7.3f %7.3f" $pin [string map {sky130_fd_sc_hd__ {}} $master] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
        [rising_arrival clk slow [string map {\\ {}} $pin]] [rising_arrival clk fast [string map {\\ {}} $pin]]]
}

if {$failures} {
    puts "CLOCK FAIL"
    exit 1
}
puts "CLOCK PASS"
