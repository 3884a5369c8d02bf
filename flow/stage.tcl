# TOOL SETTINGS
source flow/hooks.tcl
if {[llength $repair_options]} {
    set_opt_config {*}$repair_options
}

# REPORTS
# Prints the setup WNS and TNS of each clock at the slow corner and the hold
# WNS at the fast corner, in one line each for the run table.
proc report_stage_timing {stage} {
    foreach clock {clk hclk} {
        set total 0.0
        foreach path_end [find_timing_paths -path_group $clock -path_delay max -corner slow \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            set total [expr {$total + [$path_end slack]}]
        }
        set setup [lindex [find_timing_paths -path_group $clock -path_delay max -corner slow -group_path_count 1] 0]
        set hold [lindex [find_timing_paths -path_group $clock -path_delay min -corner fast -group_path_count 1] 0]
        puts [format "%s: %s setup WNS %.3f ns, TNS %.3f ns (slow), hold WNS %.3f ns (fast)" $stage $clock \
            [expr {[$setup slack] * 1e9}] [expr {$total * 1e9}] [expr {[$hold slack] * 1e9}]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Repairs slew, load and fanout with test_mode free. The constraints hold
# the port by case analysis, and the timer gives a held net no slew of its
# own, so repair would leave it alone. Its net runs the length of the strip
# to the three reset bypass muxes, and sign-off reads its slew in every
# mode (1.82 ns against 1.5 on the first release 2.0 layout).
proc repair_design_free_test_mode {args} {
    unset_case_analysis [get_ports test_mode]
    repair_design {*}$args
    set_case_analysis 0 [get_ports test_mode]
}

# Extracts the routed wires with the kit's rules, the largest for the slow
# corner and the smallest for the fast one, and hands them to the timer
# through a SPEF each. The platform's own rules gave about a quarter less
# slew on long nets than these.
proc extract_for_timing {stem} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    foreach {corner rule} {slow max fast min} {
        extract_parasitics -ext_model_file $rules.$rule.calibre
        write_spef $stem.$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $stem.$corner.spef
    }
}

# Counts the violations in a report of the detailed router.
proc route_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}
