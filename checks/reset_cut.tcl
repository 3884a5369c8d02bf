set input_db $::env(CUT_DB)
set ::clock_tree_built 1
source flow/open.tcl
source flow/stage.tcl

# PARASITICS
read_spef -corner slow $::env(CUT_SPEF)

# PATHS FROM RST_N
# The pin has no clock, so it is timed here from a clk edge at the port.
# The reset reaches core_running through the synchronizer's clear arcs, which
# the timer leaves out unless asked.
set sta_preset_clear_arcs_enabled 1
set_input_delay 0 -clock clk [get_ports rst_n]

set period 13.333
set running [get_pins -quiet {u_regs.core_running*/Q}]
if {[llength $running] != 1} {
    puts "reset_cut: FAIL, no single core_running register"
    exit 1
}

set macros [get_cells -quiet -hierarchical *u_microcode.u_macro]
set gates [get_cells -quiet -hierarchical *u_microcode.u_clock_gate0.u_gate]
if {[llength $macros] != 6 || [llength $gates] != 6} {
    puts "reset_cut: FAIL, [llength $macros] microcode macros and [llength $gates] port 0 gates, want 6 each"
    exit 1
}

set endpoints {}
foreach macro $macros {
    lappend endpoints [get_pins [get_full_name $macro]/csb0]
}
foreach gate $gates {
    lappend endpoints [get_pins [get_full_name $gate]/GATE]
}

# The lead is how far ahead of the clk edge at the port rst_n must fall for
# the pin to settle before that edge, with the setup uncertainty.
puts [format "%-8s %8s %8s %8s  %s" pin arrival slack lead endpoint]
set worst_lead 0.0
set count 0
foreach endpoint $endpoints {
    set path [lindex [find_timing_paths -from [get_ports rst_n] -through $running -to $endpoint \
        -path_delay max -corner slow -group_path_count 1] 0]
    if {$path eq ""} {
        puts "reset_cut: FAIL, no path from rst_n through core_running to [get_full_name $endpoint]"
        exit 1
    }
    set arrival [expr {[$path data_arrival_time] * 1e9}]
    set slack [expr {[$path slack] * 1e9}]
    set lead [expr {$period - $slack}]
    set worst_lead [expr {max($worst_lead, $lead)}]
    incr count
    puts [format "%-8s %8.3f %8.3f %8.3f  %s" [get_property $endpoint lib_pin_name] $arrival $slack $lead \
        [get_full_name $endpoint]]
}

set worst [lindex [find_timing_paths -from [get_ports rst_n] -through $running -to $endpoints \
    -path_delay max -corner slow -group_path_count 1] 0]
report_checks -from [get_ports rst_n] -through $running -to [$worst endpoint] -path_delay max \
    -corner slow -fields {slew fanout} -digits 3

puts [format "reset_cut: %d pins, rst_n must fall %.3f ns ahead of the clk edge at ss" $count $worst_lead]
