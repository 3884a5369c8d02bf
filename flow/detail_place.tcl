set input_db $::env(LAYOUT_DIR)/5_scan_stitch.odb
source flow/open.tcl
set layout_dir $::env(LAYOUT_DIR)
source flow/hooks.tcl

# TIE CELLS
# Synthesis leaves one tie cell for each constant, and the low one feeds the
# mask inputs of all nine SRAMs across the die, which sign-off read at a
# slew of 1.8 ns. Every load, the fixed SRAM pin drivers too, gets its own.
foreach port {LO HI} {
    repair_tie_fanout {*}$tie_options sky130_fd_sc_hd__conb_1/$port
}

# PORT BUFFERS
# Sign-off wants a buffer between every port and the logic behind it, and
# the port registers of the AHB side had none.
buffer_ports

# SPARE CELLS
source flow/spares.tcl

# RESET TREE
source flow/reset_tree.tcl

# REPAIR
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALIZE
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
foreach clock {clk hclk} {
    set worst ""
    set total 0.0
    foreach path_end [find_timing_paths -path_group $clock -path_delay max -corner slow \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [$path_end slack]}]
    }
    foreach path_end [find_timing_paths -path_group $clock -path_delay max -corner slow -group_path_count 1] {
        set worst [$path_end slack]
    }
    puts [format "place: %s slow corner WNS %.3f ns, TNS %.3f ns" $clock [expr {$worst * 1e9}] [expr {$total * 1e9}]]
}
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SAVE
write_db $layout_dir/6_detail_place.odb
write_def $layout_dir/6_detail_place.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $layout_dir/6_detail_place.v
