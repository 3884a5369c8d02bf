# The constraints run in an interpreter of their own, in which each SDC
# command is written out as it is called, below the comments above it. The
# sign-off command's at_mean_arrival is replaced by the figures that it
# gives on this layout, so that a port delay against the mean clock arrival
# becomes a number.

namespace eval standalone_sdc {
    variable output {}
    variable waiting {}
    variable arrivals {}
    variable root [pwd]
}

# QUERIES
# An object query returns its own text between two markers, so that it can
# pass through variables unchanged and be written out as it was given.
proc standalone_sdc::query {command args} {
    return "\x01\[[list $command {*}$args]\]\x02"
}

# The words that at_mean_arrival gives, with a marker in place of the pin.
proc standalone_sdc::at_mean_arrival {clock} {
    arrival $clock
    return [list -clock $clock -reference_pin "\x03$clock"]
}

proc standalone_sdc::mean_clock_arrival {clock args} {
    return [dict get [arrival $clock] mean]
}

proc standalone_sdc::arrival {clock} {
    variable arrivals
    if {![dict exists $arrivals $clock]} {
        error "standalone_sdc: no arrival was measured for clock $clock"
    }
    return [dict get $arrivals $clock]
}

# WORDS
proc standalone_sdc::word {text} {
    if {[string first \x03 $text] >= 0} {
        error "standalone_sdc: the mean arrival of a clock is used outside a port delay"
    }
    if {[string first \x01 $text] < 0} {
        return [list $text]
    }
    set objects [regexp -all -inline {\x01[^\x02]*\x02} $text]
    if {[string trim [regsub -all {\x01[^\x02]*\x02} $text ""]] ne ""} {
        error "standalone_sdc: an object query is mixed with other text in '$text'"
    }
    set objects [lmap object $objects {string range $object 1 end-1}]
    if {[llength $objects] == 1} {
        return [lindex $objects 0]
    }
    return "\[concat [join $objects]\]"
}

proc standalone_sdc::emit {words} {
    variable output
    variable waiting
    lappend output {*}$waiting
    set waiting {}
    lappend output [join [lmap word $words {word $word}]]
}

# SDC COMMANDS
proc standalone_sdc::command {name args} {
    if {$name in {set_input_delay set_output_delay}} {
        port_delay $name $args
    } else {
        emit [list $name {*}$args]
    }
    return ""
}

# A port delay against the mean arrival is split into its -max and -min
# parts. The timer takes the late arrival of the reference register for the
# first and the early one for the second, so those are the figures added.
# An output's delay is taken off instead, because it counts back from the
# capturing edge.
proc standalone_sdc::port_delay {name words} {
    set options {}
    set values {}
    set reference ""
    set sides {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -clock {
                lappend options $word [lindex $words [incr index]]
            }
            -reference_pin {
                set reference [lindex $words [incr index]]
            }
            -max - -min {
                lappend sides $word
            }
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    lappend options $word
                } else {
                    lappend values $word
                }
            }
        }
    }
    if {[string index $reference 0] ne "\x03"} {
        if {$reference ne ""} {
            lappend options -reference_pin $reference
        }
        emit [list $name {*}$options {*}$sides {*}$values]
        return
    }
    if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
        error "standalone_sdc: cannot read '$name $words'"
    }
    lassign $values delay objects
    set arrival [arrival [string range $reference 1 end]]
    set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
    if {![llength $sides]} {
        set sides {-max -min}
    }
    foreach side $sides {
        set shift [dict get $arrival [expr {$side eq "-max" ? "late" : "early"}]]
        set value [format %.4f [expr {$delay + $sign * $shift}]]
        emit [list $name {*}$options $side $value $objects]
    }
}

# FILES
# Comments and blank lines wait until the next command that is written, so
# that a reason stays above the constraint that it explains. A variable
# passes its comments on to the commands that use it, but the comments
# above a block that wrote nothing (a branch of the layout flow) go with it.
proc standalone_sdc::run_file {child path} {
    variable output
    variable waiting
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel

    set chunk ""
    set first 0
    set number 0
    foreach line $lines {
        incr number
        if {$chunk eq ""} {
            if {[string trim $line] eq ""} {
                set last [lindex [concat $output $waiting] end]
                if {[llength $output] + [llength $waiting] && $last ne ""} {
                    lappend waiting ""
                }
                continue
            }
            if {[regexp {^\s*#} $line]} {
                lappend waiting [string trimright $line]
                continue
            }
            set first $number
        }
        append chunk $line \n
        if {![info complete $chunk]} continue

        set before [llength $output]
        if {[catch {$child eval $chunk} message]} {
            error "[file tail $path]:$first: $message"
        }
        if {[llength $output] > $before} {
            if {[regexp {;\s*(#[^\n]*)\n$} $chunk -> remark]} {
                lset output end "[lindex $output end] ;$remark"
            }
        } elseif {![regexp {^\s*set\s} $chunk]} {
            while {[llength $waiting] && [lindex $waiting end] ne ""} {
                set waiting [lrange $waiting 0 end-1]
            }
        }
        set chunk ""
    }
    if {$chunk ne ""} {
        error "[file tail $path]:$first: command does not end"
    }
}

# The sign-off command's SDC procedures are replaced by the procedures above. Any other file
# is read in place, with its comments.
proc standalone_sdc::source_file {child args} {
    variable root
    set path [lindex $args end]
    if {[string match */signoff/sdc.tcl [file normalize $path]]} {
        return
    }
    if {[file pathtype $path] ne "absolute"} {
        set path [file join $root $path]
    }
    run_file $child $path
}

# WRITER
# ARRIVALS holds, for each clock, the mean arrival at the registers and the
# early and late arrival of the register nearest that mean. HEADING is
# written first, as comment lines.
proc write_standalone_sdc {source target arrivals heading} {
    set standalone_sdc::arrivals $arrivals
    set standalone_sdc::output {}
    set standalone_sdc::waiting {}

    set child [interp create]
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
                   all_inputs all_outputs all_clocks all_registers current_design} {
        $child alias $query standalone_sdc::query $query
    }
    $child alias at_mean_arrival standalone_sdc::at_mean_arrival
    $child alias mean_clock_arrival standalone_sdc::mean_clock_arrival
    $child alias source standalone_sdc::source_file $child
    $child eval {catch {rename unknown {}}}
    $child alias unknown standalone_sdc::command

    # The hand-off constraints are those of function mode with scan held
    # off, whatever the layout flow set.
    $child eval {unset -nocomplain ::env(ACU_TEST_PORTS_FREE)}

    standalone_sdc::run_file $child $source
    interp delete $child

    # The clock trees are built, so the port delays above hold for
    # propagated clocks only.
    lappend standalone_sdc::output "" "# CLOCK TREES" "set_propagated_clock \[all_clocks\]"

    set channel [open $target w]
    foreach line $heading {
        puts $channel [string trimright "# $line"]
    }
    puts $channel ""
    puts $channel [join $standalone_sdc::output \n]
    close $channel
}
