set input_db $::env(SRAM_SLEW_DB)
set max_address_slew $::env(SRAM_PIN_MAX_SLEW)
set modes [list func $::env(SDC) shift $::env(SHIFT_SDC)]

# INPUTS
foreach file [list $input_db {*}[dict values $modes]] {
    if {![file exists $file]} {
        puts "sram_pin_slew: FAIL, $file is missing"
        exit 1
    }
}

# The layout flow frees scan_en for repair, which sign-off does not, so
# the constraints are read here without that setting.
unset -nocomplain ::env(ACU_TEST_PORTS_FREE)
set ::clock_tree_built 1
source flow/open.tcl

# PARASITICS
source flow/stage.tcl
extract_for_timing $::env(LAYOUT_DIR)/sram_pin_slew

# Returns the library's default slew limit, the limits of its pin and bus
# groups, and the names of its clock pins.
proc liberty_limits {file} {
    set channel [open $file]
    set depth 0
    set group ""
    set default ""
    set unit ""
    set limits {}
    set clocks {}
    while {[gets $channel line] >= 0} {
        if {$depth == 1} {
            regexp {^\s*default_max_transition\s*:\s*([0-9.eE+-]+)} $line -> default
            regexp {^\s*time_unit\s*:\s*"([^"]+)"} $line -> unit
        }
        if {$depth == 2} {
            regexp {^\s*(?:bus|pin)\s*\(\s*([^)\s]+)\s*\)} $line -> group
        }
        if {$depth == 3} {
            if {[regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} {
                dict set limits $group $value
            }
            if {[regexp {^\s*clock\s*:\s*true} $line]} {
                lappend clocks $group
            }
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    }
    close $channel
    if {$default eq "" || $unit ne "1ns"} {
        error "$file gives no default_max_transition in ns"
    }
    return [list $default $limits $clocks]
}

# SRAM PINS
# Every input of each SRAM but its clocks, as {macro class pin limit}. A
# pin without routed metal would be read without its wire, so it fails.
set pins {}
set macros {}
set unrouted {}
foreach master $sram_masters {
    lassign [liberty_limits $::env(SRAM_VIEW_DIR)/${master}_TT_1p8V_25C.lib] default pin_limits clocks
    foreach cell [get_cells * -filter "ref_name == $master"] {
        set macro [get_full_name $cell]
        lappend macros $macro
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set name [get_property $pin lib_pin_name]
            set bus [regsub {\[[0-9]+\]$} $name {}]
            if {$bus in $clocks} continue
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} {
                lappend unrouted [get_full_name $pin]
            }
            if {[regexp {^(addr0|addr1|wmask0)$} $bus]} {
                lappend pins [list $macro addr/mask $pin $max_address_slew]
            } elseif {[dict exists $pin_limits $bus]} {
                lappend pins [list $macro other $pin [dict get $pin_limits $bus]]
            } else {
                lappend pins [list $macro other $pin $default]
            }
        }
    }
}
set address_pins [llength [lsearch -all -index 1 $pins addr/mask]]

set problems {}
if {[llength $macros] != 9} {
    lappend problems "[llength $macros] SRAMs where 9 are expected"
}
if {$address_pins != 186} {
    lappend problems "$address_pins address and mask pins where 186 are expected"
}
if {[llength $unrouted]} {
    lappend problems "[llength $unrouted] pins without a routed net ([lindex $unrouted 0] first)"
}

# READINGS
# The worst of rise and fall at each pin, in every mode and at each corner.
# The first mode's constraints came in with the database, and read_sdc
# -mode drops them before it reads the next.
set counts {}
set constants {}
set limits {}
set worst {}
set counts_over {}
set over {}
set unread {}
foreach {mode sdc} $modes {
    if {$mode ne [lindex $modes 0]} {
        read_sdc -mode $mode $sdc
    }
    foreach corner {slow fast} {
        foreach entry $pins {
            lassign $entry macro class pin limit
            set key [list $macro $class $corner $mode]
            dict incr counts $key
            dict incr constants $key 0
            dict incr counts_over $key 0
            dict set limits $key $limit
            set name [get_full_name $pin]
            if {[sta::pin_sim_logic_value $pin] in {0 1}} {
                puts "slew $mode $corner $name $class constant"
                dict incr constants $key
                continue
            }

            set text ""
            catch {with_output_to_variable text {report_slews -scenes $corner -digits 5 $pin}}
            if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall] || max($rise, $fall) <= 0} {
                puts "slew $mode $corner $name $class unread"
                lappend unread "$name ($mode, $corner)"
                continue
            }
            set slew [expr {max($rise, $fall)}]
            puts "slew $mode $corner $name $class $slew $limit"
            if {![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $slew [get_property $pin lib_pin_name]]
            }
            if {$slew > $limit} {
                dict incr counts_over $key
                lappend over [list $mode $corner $slew $limit $name $class]
            }
        }
    }
}

# REPORT
puts [format "\n%-48s %-9s %-6s %-5s %5s %5s %6s %7s %-10s %5s" \
    macro class corner mode pins const limit worst "worst pin" over]
dict for {key count} $counts {
    lassign $key macro class corner mode
    lassign {- ""} slew worst_pin
    if {[dict exists $worst $key]} {
        lassign [dict get $worst $key] slew worst_pin
        set slew [format %.3f $slew]
    }
    puts [format "%-48s %-9s %-6s %-5s %5d %5d %6.3f %7s %-10s %5d" $macro $class $corner $mode \
        $count [dict get $constants $key] [dict get $limits $key] $slew $worst_pin [dict get $counts_over $key]]
}

if {[llength $over]} {
    puts "\npins over their limit (ns):"
    set over [lsort -real -decreasing -index 2 $over]
    set over [lsort -index 0 [lsort -decreasing -index 1 $over]]
    foreach item $over {
        lassign $item mode corner slew limit name
        puts [format "  %-5s %-4s %7.4f > %5.3f  %s" $mode $corner $slew $limit $name]
    }
}
foreach item $unread {
    puts "sram_pin_slew: no slew at $item"
}

set over_pins [lsort -unique -index 0 [lmap item $over {lrange $item 4 5}]]
if {[llength $over_pins]} {
    set address_over [llength [lsearch -all -index 1 $over_pins addr/mask]]
    lappend problems [format "%d pins over their limit (%d address and mask, %d other) in %d readings" \
        [llength $over_pins] $address_over [expr {[llength $over_pins] - $address_over}] [llength $over]]
}
if {[llength $unread]} {
    lappend problems "[llength $unread] readings without a slew"
}
if {[llength $problems]} {
    puts "sram_pin_slew: FAIL, [join $problems {, }]"
    exit 1
}
set address_worst 0.0
dict for {key reading} $worst {
    if {[lindex $key 1] eq "addr/mask"} {
        set address_worst [expr {max($address_worst, [lindex $reading 0])}]
    }
}
puts [format "sram_pin_slew: PASS, %d pins of %d SRAMs within their limits in %s at both corners, address and mask pins at most %.3f ns of %.3f" \
    [llength $pins] [llength $macros] [join [dict keys $modes] { and }] $address_worst $max_address_slew]
