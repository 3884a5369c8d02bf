# CLOCKS
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# MODE
# Scan is off in functional operation. The layout flow sets
# ACU_TEST_PORTS_FREE so that repair also sees the shift paths through the
# scan enable. test_mode stays held, because freed it times the reset bypass
# into every asynchronous reset, which no mode uses.
set_case_analysis 0 [get_ports test_mode]
if {!([info exists ::env(ACU_TEST_PORTS_FREE)] && $::env(ACU_TEST_PORTS_FREE))} {
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVE AND LOAD
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# Where the layout flow sets ACU_PORT_HOLD_MARGIN, every data input arrives
# that much earlier at its hold check, so that repair leaves the inputs
# that margin above sign-off's check. The flow measures the input delays
# from the register nearest the mean clock arrival of its own tree, which
# differed from sign-off's by up to 40 ps at ff, and a chain head behind a
# clock gate then kept only 14 ps of hold.
set input_min 0.0
if {[info exists ::env(ACU_PORT_HOLD_MARGIN)]} {
    set input_min [expr {-$::env(ACU_PORT_HOLD_MARGIN)}]
}

# PROBE, SOUTH
set probe_inputs [get_ports {probe_valid probe_data[*]}]
set_input_delay {*}$core -max 5.3 $probe_inputs
set_input_delay {*}$core -min $input_min $probe_inputs

# TRACE STREAM AND CROSS-TRIGGERS, NORTH
set_input_delay {*}$core -max 6.0 [get_ports trace_ready]
set_input_delay {*}$core -min $input_min [get_ports trace_ready]

set trace_outputs [get_ports {trace_valid trace_data[*]}]
set_output_delay {*}$core -max 6.0 $trace_outputs
set_output_delay {*}$core -min 0.0 $trace_outputs

set_output_delay {*}$core -max 7.3 [get_ports {xtrig_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {xtrig_out[*]}]

# AHB-LITE, WEST
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$bus -max 9.0 $ahb_inputs
set_input_delay {*}$bus -min $input_min $ahb_inputs
set_output_delay {*}$bus -max 9.0 $ahb_outputs
set_output_delay {*}$bus -min 0.0 $ahb_outputs

# TEST, WEST
# Chain 0 holds the hclk registers and chains 1 to 7 the clk registers.
set_input_delay {*}$core -max 5.333 [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_input_delay {*}$core -min $input_min [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_output_delay {*}$core -max 5.333 [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_input_delay {*}$bus -max 8.0 [get_ports {scan_in[0]}]
set_input_delay {*}$bus -min $input_min [get_ports {scan_in[0]}]
set_output_delay {*}$bus -max 8.0 [get_ports {scan_out[0]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[0]}]

# Only timed where the layout flow frees them. Both reach registers of
# both clocks, so each gets a delay against each.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 5.333 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_input_delay {*}$bus -max 8.0 -add_delay $test_inputs
set_input_delay {*}$bus -min 0.0 -add_delay $test_inputs

# RESETS
# rst_n and hresetn are asynchronous. In function each reaches the reset
# pins of its two-flop synchronizer, and hresetn also the first flop of the
# bridge's reset copy, which samples it on clk. Those pins get a bound of
# one clk period in place of a clocked budget, and no hold check. The bypass
# mux inputs that test_mode shuts off are left out.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_core_reset_sync.stage*/RESET_B}]
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_core_reset_sync.stage*/RESET_B}]
set_max_delay 13.333 -ignore_clock_latency -from [get_ports hresetn] -to [get_pins {u_bus_reset_sync.stage*/RESET_B u_bridge_reset_sync.stage[0]*/D}]
set_false_path -hold -from [get_ports hresetn] -to [get_pins {u_bus_reset_sync.stage*/RESET_B u_bridge_reset_sync.stage[0]*/D}]

# CLOCK CROSSINGS
# clk and hclk are asynchronous, and only the bridge crosses between them.
# Each toggle enters the first flop of its synchronizer, and the held
# address, write data and response are captured only after such a toggle
# has arrived. Those capture pins are bounded to one period of the
# capturing clock and have no hold check. A new path between the clocks is
# then timed against the two periods and shows up, rather than passing
# under the bound.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins {u_regs.u_request_sync.stage[0]*/D u_regs.access_address*/D u_regs.access_write*/D u_regs.access_data*/D}]
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_regs.u_request_sync.stage[0]*/D u_regs.access_address*/D u_regs.access_write*/D u_regs.access_data*/D}]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_ahb.u_acknowledge_sync.stage[0]*/D u_ahb.state*/D u_ahb.ahb_hreadyout*/D u_ahb.ahb_hresp*/D u_ahb.ahb_hrdata*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_ahb.u_acknowledge_sync.stage[0]*/D u_ahb.state*/D u_ahb.ahb_hreadyout*/D u_ahb.ahb_hresp*/D u_ahb.ahb_hrdata*/D}]

# SCAN ENABLE IN THE LAYOUT
# Where the layout flow frees scan_en, it is timed to one shift period
# (40 ns), three clk and two hclk periods, since the tester changes it only
# at the shift rate. Timed to the clk period it took 3,400 buffers to reach
# 9,446 scan enables along the strip. The scan shift testbench asserts that
# no clock edge follows a change within a shift period. Its delay against
# each clock also reaches the registers of the other, which have no common
# period with it, so these copies are bounded to the shift period.
if {[info exists ::env(ACU_TEST_PORTS_FREE)] && $::env(ACU_TEST_PORTS_FREE)} {
    set_multicycle_path 3 -setup -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path 2 -hold -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path 2 -setup -from [get_ports scan_en] -to [get_clocks hclk]
    set_multicycle_path 1 -hold -from [get_ports scan_en] -to [get_clocks hclk]
    set_max_delay 40.0 -ignore_clock_latency -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
    set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
    set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]

# SLEW
# The SRAM address and mask pins carry a 0.04 ns limit in the macro's view
# that no cell of the kit meets at the slow corner: the view measures slew
# from 10 to 90% and the cells from 20 to 80%, so the sharpest inv_16 edge
# (about 0.032 ns) reads about 0.043 ns there. Sign-off holds those pins to
# this limit instead, which is the kit's default for every other pin. Each
# is driven by an inv_16 fixed at the pin and fed by a fixed buf_16, and on
# the release 1.4 layout the worst reads 0.048 ns at ss and 0.026 ns at ff
# (make sram_pin_slew, which holds them to 0.055 ns).
set_max_transition 1.5 [current_design]
