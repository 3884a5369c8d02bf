set usage "usage: tclsh checks/views_pins.tcl -lef LEF -liberty LIB ... -netlist NETLIST -sdc SDC ..."
set files [dict create -lef {} -liberty {} -netlist {} -sdc {}]
foreach {option path} $argv {
    if {![dict exists $files $option] || $path eq ""} {
        puts stderr $usage
        exit 2
    }
    dict lappend files $option $path
}
dict for {option paths} $files {
    if {![llength $paths]} {
        puts stderr $usage
        exit 2
    }
}
set failures 0

proc fail {message} {
    global failures
    puts "pins: FAIL $message"
    incr failures
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Each view is read into a dictionary of bit-level port names and their
# directions (input, output, inout), with its supply pins apart.

# LEF
proc lef_pins {path} {
    set pins {}
    set supplies {}
    set name ""
    foreach line [split [read_file $path] \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set direction ""
        } elseif {$name ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
            dict set pins $name [string tolower $direction]
        } elseif {$name ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
            dict unset pins $name
            lappend supplies $name
        } elseif {$name ne "" && [regexp "^\\s*END\\s+[string map {[ \\[ ] \\]} $name]\\s*$" $line]} {
            set name ""
        }
    }
    return [list $pins [lsort $supplies]]
}

# LIBERTY
# Groups are followed by depth, so that a bus's direction reaches bits
# that do not state their own, and each bus is held to the width of its
# type.
proc liberty_pins {path} {
    set pins {}
    set supplies {}
    set widths {}
    set stack {}
    foreach line [split [read_file $path] \n] {
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{} $line -> group name]} {
            lappend stack [list $group $name ""]
            if {$group eq "pg_pin"} {
                lappend supplies $name
            }
        } elseif {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction] && [llength $stack]} {
            lset stack end 2 $direction
            lassign [lindex $stack end] group name
            if {$group eq "pin"} {
                dict set pins $name $direction
            } elseif {$group eq "bus"} {
                dict set widths $name direction $direction
            }
        } elseif {[regexp {^\s*bus_type\s*:\s*"?(\w+)"?\s*;} $line -> type] && [llength $stack]} {
            dict set widths [lindex $stack end 1] type $type
        } elseif {[regexp {^\s*(bit_width|bit_from|bit_to)\s*:\s*(\d+)\s*;} $line -> field value] && [llength $stack]} {
            dict set widths "type [lindex $stack end 1]" $field $value
        }
        set opened [regexp -all {\{} $line]
        if {[regexp {^\s*\w+\s*\(.*\)\s*\{} $line]} {
            incr opened -1
        }
        for {set index 0} {$index < $opened} {incr index} {
            lappend stack {{} {} {}}
        }
        for {set index [regexp -all {\}} $line]} {$index > 0} {incr index -1} {
            set stack [lrange $stack 0 end-1]
        }
    }
    # Bits of a bus take its direction where they give none.
    set buses {}
    dict for {bus fields} $widths {
        if {[string match "type *" $bus]} continue
        set type [dict get $fields type]
        if {![dict exists $widths "type $type" bit_width]} {
            return -code error "liberty: bus $bus has type $type, which is not defined"
        }
        set from [dict get $widths "type $type" bit_from]
        set to [dict get $widths "type $type" bit_to]
        dict set buses $bus [list $from $to]
        for {set bit [expr {min($from, $to)}]} {$bit <= max($from, $to)} {incr bit} {
            if {![dict exists $pins "$bus\[$bit\]"] && [dict exists $fields direction]} {
                dict set pins "$bus\[$bit\]" [dict get $fields direction]
            }
        }
    }
    return [list $pins [lsort $supplies] $buses]
}

# NETLIST
proc netlist_pins {path} {
    set pins {}
    set buses {}
    set channel [open $path]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+acu\M} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;} $line -> direction high low name]} {
            if {$high eq ""} {
                dict set pins $name $direction
                continue
            }
            dict set buses $name [list $high $low]
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set pins "$name\[$bit\]" $direction
            }
        }
    }
    close $channel
    return [list $pins $buses]
}

# SDC
# Every name that get_ports is given must match a port. A port under an
# input delay must be an input, and one under an output delay an output.
proc sdc_ports {path ports} {
    global failures
    set text [read_file $path]
    set names [lsort [dict keys $ports]]
    set matched 0
    foreach line [split $text \n] {
        if {[regexp {^\s*#} $line]} continue
        foreach {- group word} [regexp -all -inline {get_ports\s+(?:\{([^\}]*)\}|([^\]\s]+))} $line] {
            foreach pattern [concat $group $word] {
                set glob [string map {[ \\[ ] \\]} $pattern]
                set found [lsearch -all -inline -glob $names $glob]
                if {![llength $found]} {
                    fail "[file tail $path]: get_ports $pattern matches no port"
                    continue
                }
                incr matched
                foreach {command wanted} {set_input_delay input set_output_delay output} {
                    if {![regexp "^\\s*$command\\s" $line]} continue
                    foreach port $found {
                        if {[dict get $ports $port] ne $wanted} {
                            fail "[file tail $path]: $command names $port, which is an [dict get $ports $port]"
                        }
                    }
                }
            }
        }
    }
    if {!$matched} {
        fail "[file tail $path] names no port"
    }
    return $matched
}

# Compares two views' ports: names, then directions.
proc compare {label_a pins_a label_b pins_b} {
    set missing_b {}
    foreach name [lsort [dict keys $pins_a]] {
        if {![dict exists $pins_b $name]} {
            lappend missing_b $name
        }
    }
    set missing_a {}
    foreach name [lsort [dict keys $pins_b]] {
        if {![dict exists $pins_a $name]} {
            lappend missing_a $name
        }
    }
    if {[llength $missing_b]} {
        fail "[llength $missing_b] ports of $label_a are not in $label_b: [lrange $missing_b 0 7]"
    }
    if {[llength $missing_a]} {
        fail "[llength $missing_a] ports of $label_b are not in $label_a: [lrange $missing_a 0 7]"
    }
    dict for {name direction} $pins_a {
        if {[dict exists $pins_b $name] && [dict get $pins_b $name] ne $direction} {
            fail "$name is $direction in $label_a and [dict get $pins_b $name] in $label_b"
        }
    }
}

# COMPARISON
# The netlist is the reference for names, directions and bus ranges.
set netlist_file [dict get $files -netlist]
lassign [netlist_pins $netlist_file] reference reference_buses
set netlist_label [file tail $netlist_file]
if {![dict size $reference]} {
    fail "$netlist_label has no port of module acu"
}
puts "pins: $netlist_label has [dict size $reference] port bits, [dict size $reference_buses] buses"

lassign [lef_pins [dict get $files -lef]] lef_pins lef_supplies
set lef_label [file tail [dict get $files -lef]]
compare $netlist_label $reference $lef_label $lef_pins
puts "pins: $lef_label has [dict size $lef_pins] signal pins and supply pins $lef_supplies"
if {![llength $lef_supplies]} {
    fail "$lef_label has no supply pin"
}

foreach library_file [dict get $files -liberty] {
    set label [file tail $library_file]
    if {[catch {liberty_pins $library_file} result]} {
        fail "$label: $result"
        continue
    }
    lassign $result pins supplies buses
    compare $netlist_label $reference $label $pins
    if {$supplies ne $lef_supplies} {
        fail "$label has supply pins {$supplies} and $lef_label {$lef_supplies}"
    }
    dict for {bus range} $reference_buses {
        if {![dict exists $buses $bus]} {
            fail "$label has no bus $bus"
        } elseif {[lsort -integer [dict get $buses $bus]] ne [lsort -integer $range]} {
            fail "bus $bus is \[[join [dict get $buses $bus] :]\] in $label and \[[join $range :]\] in $netlist_label"
        }
    }
    dict for {bus range} $buses {
        if {![dict exists $reference_buses $bus]} {
            fail "$label has bus $bus, which $netlist_label has not"
        }
    }
    puts "pins: $label has [dict size $pins] pins, [dict size $buses] buses and supply pins $supplies"
}

foreach sdc_file [dict get $files -sdc] {
    set matched [sdc_ports $sdc_file $reference]
    puts "pins: [file tail $sdc_file] names ports through $matched patterns"
}

if {$failures} {
    puts "pins: FAIL ($failures problems)"
    exit 1
}
puts "pins: PASS"
