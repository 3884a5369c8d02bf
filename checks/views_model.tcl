set corner $::env(VIEW_CORNER)
set side $::env(MODEL_SIDE)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(MODEL_DIR)
file mkdir $work_dir

# LIBRARIES
set corners [dict create slow ss_100C_1v60 fast ff_n40C_1v95]
set corner_name [dict get $corners $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_name.lib
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty $::env(SRAM_LIB_DIR)/${master}_TT_1p8V_25C.lib
}

# DESIGN
# The routed netlist with its parasitics, or the timing model as the one
# cell of a wrapper with the same ports.
set sdc_file $views_dir/acu_$corner.sdc
if {$side eq "netlist"} {
    read_verilog $views_dir/acu.v
    link_design acu
    read_spef $views_dir/acu_$corner.spef
    read_sdc $sdc_file
} else {
    read_liberty $views_dir/acu_$corner.lib
    set channel [open $views_dir/acu.v]
    set declarations {}
    set names {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*wire\M} $line]} break
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+?)\s*;} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend names $name
        }
    }
    close $channel
    set wrapper $work_dir/wrapper.v
    set channel [open $wrapper w]
    puts $channel "module acu_wrapper ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  acu u_acu ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design acu_wrapper

    # The model is timed under the block's own constraints, derates and
    # uncertainty included. Those that name inner pins match nothing here,
    # and the warnings name what the model leaves out.
    sta::redirect_string_begin
    read_sdc $sdc_file
    set report [sta::redirect_string_end]
    set unmatched [lsearch -all -inline -regexp [split $report \n] {not found}]
    puts "model: [llength $unmatched] names of the constraints are not in the model"
    foreach line $unmatched {
        puts "model:   $line"
    }
}

# PORT SLACK
# The worst setup (max) and hold (min) slack of the paths from each input
# and to each output.
proc worst {side args} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side {*}$args] {
        set slack [expr {[$path_end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] 1
    }
}
set rows {}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {[dict exists $clock_ports $port]} continue
    set object [get_ports $port]
    set direction [get_property $object direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach path_side {max min} {
        lappend rows [list $port $direction $path_side [worst $path_side $option $object]]
    }
}
set channel [open $work_dir/${side}_$corner.tsv w]
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel
puts "model: [llength $rows] port slacks of the $side at $corner_name"

# COMPARISON
# Model slack less netlist slack for each port and side, so that a
# positive difference is where the model is the more optimistic.
if {$side eq "model"} {
    set netlist {}
    set channel [open $work_dir/netlist_$corner.tsv]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] port direction path_side slack
        dict set netlist $port,$path_side $slack
    }
    close $channel
    set differences {}
    set unmatched {}
    foreach row $rows {
        lassign $row port direction path_side slack
        set reference [dict get $netlist $port,$path_side]
        if {$slack eq "" && $reference eq ""} continue
        if {$slack eq "" || $reference eq ""} {
            lappend unmatched [format "%-16s %-6s %-3s netlist %s, model %s" $port $direction $path_side \
                [expr {$reference eq "" ? "none" : [format %.3f $reference]}] \
                [expr {$slack eq "" ? "none" : [format %.3f $slack]}]]
            continue
        }
        lappend differences [list [expr {abs($slack - $reference)}] $port $direction $path_side $reference $slack]
    }
    set differences [lsort -real -decreasing -index 0 $differences]
    set channel [open $work_dir/compare_$corner.txt w]
    puts $channel [format "%s: %d port slacks compared, largest difference %.1f ps" \
        $corner_name [llength $differences] [expr {1e3 * [lindex $differences 0 0]}]]
    foreach direction {input output} {
        foreach path_side {max min} {
            set group [lsearch -all -inline -index 2 -exact [lsearch -all -inline -index 3 -exact $differences $path_side] $direction]
            if {![llength $group]} continue
            set total 0.0
            foreach entry $group {
                set total [expr {$total + [lindex $entry 5] - [lindex $entry 4]}]
            }
            puts $channel [format "  %-6s %-3s %3d ports, mean %+.1f ps, largest %.1f ps" $direction $path_side \
                [llength $group] [expr {1e3 * $total / [llength $group]}] [expr {1e3 * [lindex $group 0 0]}]]
        }
    }
    puts $channel [format "  %-16s %-6s %-4s %9s %9s %8s" port dir side netlist model "ps"]
    foreach entry [lrange $differences 0 7] {
        lassign $entry - port direction path_side reference slack
        puts $channel [format "  %-16s %-6s %-4s %9.4f %9.4f %+8.1f" $port $direction $path_side \
            $reference $slack [expr {1e3 * ($slack - $reference)}]]
    }
    foreach line $unmatched {
        puts $channel "  only one side: $line"
    }
    close $channel
    set channel [open $work_dir/compare_$corner.txt]
    puts -nonewline [read $channel]
    close $channel
}
