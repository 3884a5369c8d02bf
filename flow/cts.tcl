set input_db $::env(LAYOUT_DIR)/6_detail_place.odb
source flow/open.tcl
set layout_dir $::env(LAYOUT_DIR)
set block [ord::get_db_block]
source flow/stage.tcl

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CLK TRUNK
# The trunk runs east from the clk pin along the middle of the strip to the
# hub under the record FIFO, where the tree proper starts. Buffers are
# inserted from the hub back toward the pin, each one between the port and
# the last.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set trunk_y [microns [expr {([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_record_fifo* [$inst getName]]} {
        set fifo_box [$inst getBBox]
    }
}
set hub_x [microns [expr {([$fifo_box xMin] + [$fifo_box xMax]) / 2}]]

set trunk_step 400.0
set trunk_buffers {}
for {set x $hub_x} {$x > 0.5 * $trunk_step} {set x [expr {$x - $trunk_step}]} {
    lappend trunk_buffers [insert_buffer -net clk -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
        -location [list $x $trunk_y] -buffer_name clock_trunk -net_name clock_trunk]
}
set hub_net [[[[lindex $trunk_buffers 0] findITerm X] getNet] getName]
set trunk_nets [list clk]
foreach buffer [lrange $trunk_buffers 1 end] {
    lappend trunk_nets [[[$buffer findITerm X] getNet] getName]
}
foreach buffer $trunk_buffers {
    $buffer setDoNotTouch 1
}
puts "cts: [llength $trunk_buffers] trunk buffers from the clk pin to the hub at x $hub_x um"

# The trunk is the one long clock wire, so it gets twice the width and
# spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net_name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net_name
}

# TREES
# The nets behind the clock gates get their trees first. The hub net and
# hclk follow in a second call, which then sees the delay behind each gate
# and balances the gated branches against the free ones. Given all at once,
# the gated branches came out up to 1.5 ns late.
set buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $buffers -apply_ndr none {*}$tree_options
clock_tree_synthesis -clk_nets [list $hub_net hclk] -buf_list $buffers \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -apply_ndr root_only {*}$tree_options
report_cts

# USEFUL SKEW
# The spawn's start-PC compare registers end the deepest paths of the hub
# (predicates to compare_pc, about 12.9 ns of logic at the slow corner) and
# keep over 2 ns on their own outputs. Two clock buffers after their clock
# gate delay them by about 0.4 ns, which those paths need.
set spawn_gate [$block findInst u_threads.u_spawn.u_newest_gate.u_gate]
set spawn_clock [[[$spawn_gate findITerm GCLK] getNet] getName]
foreach step {1 2} {
    insert_buffer -net $spawn_clock -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
        -buffer_name spawn_skew -net_name spawn_skew
}

# LEGALIZE
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# TIMING AFTER THE TREE
# Port budgets follow the mean arrival of the tree, which the constraints
# only find once this flag is set.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage_timing cts

# SAVE
write_db $layout_dir/7_cts.odb
write_def $layout_dir/7_cts.def
