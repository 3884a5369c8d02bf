set mode $::env(EXCEPTIONS_MODE)
set out_dir $::env(EXCEPTIONS_DIR)
set sdc_file $::env(SDC)
file mkdir $out_dir
set failures 0

proc result {ok item detail} {
    global failures
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

# RECORDING
# The SDC commands that remove or change a check, and the object queries,
# are wrapped while the SDC is read, so that each exception is kept with
# its arguments as the timer got them, and each name that matches nothing
# is caught even where other names of the same list match.
set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path
    set_case_analysis set_disable_timing set_clock_groups}
set query_commands {get_pins get_ports get_cells get_nets get_clocks}
set exceptions {}
set unmatched {}
set reading 0

foreach command [concat $exception_commands $query_commands read_sdc] {
    rename ::$command ::real_$command
}

foreach command $exception_commands {
    proc ::$command {args} [format {
        if {$::reading} {
            set frame [info frame -1]
            set text [expr {[dict exists $frame cmd] ? [dict get $frame cmd] : "%1$s"}]
            lappend ::exceptions [list %1$s $args [lindex [split [string trim $text] "\n"] 0]]
        }
        uplevel 1 [list ::real_%1$s {*}$args]
    } $command]
}

foreach command $query_commands {
    proc ::$command {args} [format {
        set options [lrange $args 0 end-1]
        if {$::reading && [llength $args] && "-of_objects" ni $options && "-quiet" ni $options} {
            foreach pattern [lindex $args end] {
                if {![llength [::real_%1$s -quiet {*}$options $pattern]]} {
                    lappend ::unmatched "%1$s $pattern"
                }
            }
        }
        uplevel 1 [list ::real_%1$s {*}$args]
    } $command]
}

proc ::read_sdc {args} {
    set ::reading 1
    uplevel 1 [list ::real_read_sdc {*}$args]
    set ::reading 0
}

# DESIGN
# A database, or else the netlist that NETLIST names.
if {[info exists ::env(EXCEPTIONS_DB)] && $::env(EXCEPTIONS_DB) ne ""} {
    set input_db $::env(EXCEPTIONS_DB)
}
source flow/open.tcl

# SDC LINES
set channel [open $sdc_file]
set sdc_lines [split [read $channel] "\n"]
close $channel
set used_lines {}
proc sdc_line {text} {
    global sdc_lines used_lines
    set number 0
    foreach line $sdc_lines {
        incr number
        if {[string trim $line] eq $text && $number ni $used_lines} {
            lappend used_lines $number
            return $number
        }
    }
    return ?
}

# The clock of each register and macro, by instance.
set register_clock {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock [get_name $clock] -cells] {
        dict set register_clock [get_full_name $cell] [get_name $clock]
    }
}

proc clock_name {clock} {
    if {$clock eq ""} {
        return -
    }
    return [get_name $clock]
}

# The worst path to each endpoint that the query finds, as {endpoint
# {start_clock capture_clock is_path_delay}}. The capture clock is that of
# the register or macro, of the clock at another cell's inputs (a clock
# gate), or of the output delay at a port, and "-" at a pin of none.
proc endpoints {args} {
    global register_clock
    set found {}
    foreach path_end [find_timing_paths {*}$args -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path_end endpoint]
        set capture -
        if {[get_property $pin is_port]} {
            set capture [clock_name [get_property $path_end endpoint_clock]]
        } else {
            set cell [get_property $pin instance]
            set name [get_full_name $cell]
            if {![dict exists $register_clock $name]} {
                dict set register_clock $name -
                foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                    set clocks [get_property $input clocks]
                    if {[llength $clocks]} {
                        dict set register_clock $name [get_name [lindex $clocks 0]]
                        break
                    }
                }
            }
            set capture [dict get $register_clock $name]
        }
        dict set found [get_full_name $pin] [list \
            [clock_name [get_property $path_end startpoint_clock]] $capture [$path_end is_path_delay]]
    }
    return $found
}

# Endpoints with a register-to-register path inside one clock.
proc same_clock_endpoints {} {
    set found {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach endpoint [dict keys [endpoints -from [all_registers -clock $name -clock_pins] \
                -to $clock -path_delay max]] {
            dict set found $endpoint $name
        }
    }
    return $found
}

# NAMES
result [expr {[llength $unmatched] == 0}] names/$mode \
    "[llength $unmatched] names in $sdc_file match nothing[expr {[llength $unmatched] ? ": [join $unmatched {, }]" : ""}]"

# TIMED ENDPOINTS
set timed [dict size [endpoints -path_delay max]]
set same_clock [same_clock_endpoints]
set channel [open $out_dir/$mode.timed w]
puts $channel [join [lsort [dict keys $same_clock]] "\n"]
close $channel
puts "timed/$mode: $timed endpoints, [dict size $same_clock] of them with a register path inside one clock"

# EXCEPTIONS
set bounded_ports {}
set bounded_endpoints {}
set covered_sum 0
set covered_all {}
set removed {}
foreach exception $exceptions {
    lassign $exception command arguments text
    set line [sdc_line $text]
    set label "$mode/[file tail $sdc_file]:$line"

    # Case analysis covers the fan-out of what it holds. It is lifted for
    # the count, and the register paths inside one clock that it removes
    # are kept for the comparison with the other mode.
    if {$command eq "set_case_analysis"} {
        lassign $arguments value objects
        set held [join [lmap object $objects {get_full_name $object}]]
        unset_case_analysis $objects
        set fanout [endpoints -from $objects -path_delay max]
        set lifted [same_clock_endpoints]
        real_set_case_analysis $value $objects
        set gone {}
        foreach endpoint [dict keys $lifted] {
            if {![dict exists $same_clock $endpoint]} {
                lappend gone $endpoint
                lappend removed [list $held $endpoint]
            }
        }
        incr covered_sum [dict size $fanout]
        foreach endpoint [dict keys $fanout] {
            dict set covered_all $endpoint 1
        }
        result [expr {[dict size $fanout] > 0}] case/$label \
            "$held = $value covers [dict size $fanout] endpoints, and removes the register paths inside one clock of [llength $gone]"
        continue
    }

    # Path exceptions are counted on the side that the timer still reports:
    # setup for a max delay, a multicycle path or a hold false path, hold for
    # a min delay or a setup false path. A full false path, a disabled arc or
    # a clock group leaves nothing to count.
    set filters {}
    set side ""
    set index 0
    while {$index < [llength $arguments]} {
        set word [lindex $arguments $index]
        switch -- $word {
            -from - -rise_from - -fall_from - -to - -rise_to - -fall_to - -through - -rise_through - -fall_through {
                lappend filters $word [lindex $arguments [incr index]]
            }
            -setup { set side min }
            -hold { set side max }
            -comment { incr index }
        }
        incr index
    }
    switch -- $command {
        set_max_delay - set_multicycle_path { set side max }
        set_min_delay { set side min }
    }
    if {$side eq ""} {
        result 0 $label "$command leaves no path to count: [string range $text 0 100]"
        continue
    }
    set found [endpoints {*}$filters -path_delay $side]
    set pairs {}
    set inside 0
    set unclocked 0
    set unbounded 0
    dict for {endpoint path} $found {
        lassign $path start_clock end_clock path_delay
        dict incr pairs "$start_clock>$end_clock"
        if {$start_clock ne "-" && $start_clock eq $end_clock} {
            incr inside
        }
        if {$end_clock eq "-"} {
            incr unclocked
        }
        if {$command eq "set_max_delay" && !$path_delay} {
            incr unbounded
        }
        dict set covered_all $endpoint 1
    }
    incr covered_sum [dict size $found]
    if {$command eq "set_max_delay"} {
        foreach endpoint [dict keys $found] {
            dict set bounded_endpoints $endpoint 1
        }
        foreach {option objects} $filters {
            foreach object $objects {
                if {$option eq "-from" && [sta::object_type $object] eq "Port"} {
                    dict set bounded_ports [get_full_name $object] 1
                }
            }
        }
    }
    result [expr {[dict size $found] > 0 && $inside == 0 && $unclocked == 0 && $unbounded == 0}] $label \
        "$command covers [dict size $found] endpoints ([join [lmap {pair count} $pairs {list $pair $count}] {, }]), $inside inside one clock, $unclocked at no register, $unbounded not bounded by it"
}
puts "covered/$mode: $covered_sum endpoints summed over [llength $exceptions] exceptions, [dict size $covered_all] distinct, of $timed timed"

set channel [open $out_dir/$mode.removed w]
puts $channel [join $removed "\n"]
close $channel

# CHECK_SETUP
# An input without a delay must be the start of a bound, and an endpoint
# that the timer calls unconstrained must be covered by one. Every other
# kind of warning fails.
with_output_to_variable report {check_setup -verbose}
set kind ""
set others {}
foreach line [split $report "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
        set kind $heading
        if {![regexp {missing set_input_delay|unconstrained endpoint} $heading]} {
            lappend others $heading
        }
        puts "check_setup/$mode: $heading"
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        if {[string match *set_input_delay* $kind] && ![dict exists $bounded_ports $name]} {
            lappend others "input $name without a delay or a bound"
        } elseif {[string match *unconstrained* $kind] && ![dict exists $bounded_endpoints $name]} {
            lappend others "endpoint $name without a constraint or a bound"
        } else {
            puts "check_setup/$mode:   $name (bounded)"
        }
    }
}
result [expr {[llength $others] == 0}] check_setup/$mode \
    "[llength $others] warnings that no bound explains[expr {[llength $others] ? ": [join $others {; }]" : ""}]"

# OTHER MODE
# What case analysis removes here must be timed there, and the reverse.
if {[info exists ::env(EXCEPTIONS_OTHER)] && $::env(EXCEPTIONS_OTHER) ne ""} {
    set other $::env(EXCEPTIONS_OTHER)
    foreach {from to} [list $mode $other $other $mode] {
        set name $out_dir/$from.removed
        set timed_file $out_dir/$to.timed
        if {![file exists $name] || ![file exists $timed_file]} {
            result 0 removed/$from "no results of mode $from or $to in $out_dir"
            continue
        }
        set channel [open $timed_file]
        set timed_there {}
        foreach endpoint [split [read $channel] "\n"] {
            dict set timed_there $endpoint 1
        }
        close $channel
        set channel [open $name]
        set missing {}
        set count 0
        foreach line [split [read $channel] "\n"] {
            if {$line eq ""} continue
            incr count
            if {![dict exists $timed_there [lindex $line 1]]} {
                lappend missing $line
            }
        }
        close $channel
        result [expr {[llength $missing] == 0}] removed/$from \
            "[expr {$count - [llength $missing]}] of $count register paths that case analysis removes in $from are timed in $to[expr {[llength $missing] ? ", not: [join [lrange $missing 0 9] {; }]" : ""}]"
    }
}

if {$failures} {
    puts "EXCEPTIONS FAIL ($mode, $failures items)"
    exit 1
}
puts "EXCEPTIONS PASS ($mode)"
