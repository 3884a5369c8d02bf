set corner $::env(VIEW_CORNER)
set sdc_file $::env(READBACK_SDC)
set tolerance $::env(READBACK_TOLERANCE_PS)
set failures 0

proc fail {message} {
    global failures
    puts "readback: FAIL $message"
    incr failures
}

# LIBRARIES
set corners [dict create slow ss_100C_1v60 fast ff_n40C_1v95]
set corner_name [dict get $corners $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_name.lib
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty $::env(SRAM_LIB_DIR)/${master}_TT_1p8V_25C.lib
}

# DESIGN
read_verilog $::env(READBACK_NETLIST)
link_design acu
read_spef $::env(READBACK_SPEF)

# CONSTRAINTS
# Every warning while the SDC is read fails the check, an unmatched name
# among them.
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc_file} message]
set report [sta::redirect_string_end]
if {$read_error} {
    fail "[file tail $sdc_file] does not read: $message"
}
foreach line [split $report \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        fail $line
    }
}

# UNCONSTRAINED
# The timer lists an endpoint that only a path delay bound reaches (the
# first flop of a reset copy, under its bound from the reset port) among
# the unconstrained ones. Such an endpoint passes where the bound gives it
# a path with a required time. Every other entry fails.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
set heading ""
set bounded 0
foreach line [split $report \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning} $line]} {
        set heading $line
        if {![regexp {unconstrained endpoint} $heading]} {
            fail "check_setup: $heading"
        }
        continue
    }
    set item [string trim $line]
    if {![regexp {unconstrained endpoint} $heading]} {
        puts "readback:   $item"
        continue
    }
    set covered 0
    foreach path_end [find_timing_paths -to $item -path_delay max] {
        if {![$path_end is_unconstrained] && ([$path_end is_check] || [$path_end is_path_delay])} {
            set covered 1
        }
    }
    if {$covered} {
        incr bounded
    } else {
        fail "unconstrained endpoint $item"
    }
}
puts "readback: $bounded endpoints reached only under a path delay bound"

# SIGN-OFF REPORT
# Every path that sign-off reports with a port at one end is timed again
# from the same start to the same end. The report must be newer than the
# layout. A change of the constraints since then shows up as paths that
# differ or are missing.
set signoff_table $::env(READBACK_SIGNOFF)/timing/func/$corner_name/sta.tsv
if {![file exists $signoff_table]} {
    fail "no sign-off timing report at $signoff_table"
    puts "readback: FAIL $corner"
    exit 1
}
foreach source $::env(READBACK_SOURCES) {
    if {![file exists $source] || [file mtime $source] > [file mtime $signoff_table]} {
        fail "$source is missing or newer than the sign-off report $signoff_table"
    }
}

set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] 1
}
set channel [open $signoff_table]
set compared 0
set differences {}
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    if {[llength $fields] != 7} {
        fail "cannot read the sign-off line '$line'"
        continue
    }
    lassign $fields - side role at_port signoff_slack endpoint startpoint
    if {!$at_port && ![dict exists $ports $startpoint]} continue
    set paths [find_timing_paths -from $startpoint -to $endpoint -path_delay $side]
    if {![llength $paths]} {
        fail "no $side path from $startpoint to $endpoint"
        continue
    }
    set slack [expr {[[lindex $paths 0] slack] * 1e9}]
    set difference [expr {($slack - $signoff_slack) * 1e3}]
    lappend differences [list [expr {abs($difference)}] $difference $side $role $startpoint $endpoint $signoff_slack $slack]
    incr compared
}
close $channel

# COMPARISON
if {$compared == 0} {
    fail "no port path in $signoff_table"
} else {
    set differences [lsort -real -decreasing -index 0 $differences]
    set largest [lindex $differences 0 0]
    set over 0
    foreach entry $differences {
        if {[lindex $entry 0] > $tolerance} {
            incr over
        }
    }
    puts [format "readback: %d port paths compared at %s, largest difference %.2f ps, %d over %s ps" \
        $compared $corner_name $largest $over $tolerance]
    puts [format "readback:   %-5s %-13s %10s %10s %8s  %s" side check sign-off here "ps" path]
    foreach entry [lrange $differences 0 4] {
        lassign $entry - difference side role startpoint endpoint signoff_slack slack
        puts [format "readback:   %-5s %-13s %10.4f %10.4f %+8.2f  %s -> %s" \
            $side $role $signoff_slack $slack $difference $startpoint $endpoint]
    }
    if {$over} {
        fail "$over port paths differ from sign-off by more than $tolerance ps"
    }
}

if {$failures} {
    puts "readback: FAIL $corner ([file tail $sdc_file], $failures problems)"
    exit 1
}
puts "readback: PASS $corner ([file tail $sdc_file])"
