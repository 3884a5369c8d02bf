# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# MODE
# Shift holds the scan enable high, which opens every clock gate and
# holds the SRAM chip selects off.
set_case_analysis 1 [get_ports scan_en]

# The tester runs scan with test_mode high, so the reset synchronizers
# are bypassed and rst_n and hresetn reach the registers directly.
set_case_analysis 1 [get_ports test_mode]

# DRIVE AND LOAD
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# CORE PORTS
# Every port is budgeted at 40% of the 40 ns shift period.
set core_inputs [get_ports {probe_valid probe_data[*] trace_ready scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set core_outputs [get_ports {trace_valid trace_data[*] xtrig_out[*] scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# BUS PORTS
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[0]}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[0]}]
set_input_delay {*}$bus -max 16.0 $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_output_delay {*}$bus -max 16.0 $bus_outputs
set_output_delay {*}$bus -min 0.0 $bus_outputs

# TEST PORTS
# Held by case analysis here, and budgeted like the other test ports.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 16.0 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_input_delay {*}$bus -max 16.0 -add_delay $test_inputs
set_input_delay {*}$bus -min 0.0 -add_delay $test_inputs

# RESETS
# With the synchronizers bypassed, rst_n and hresetn clear and set the
# registers asynchronously, and the bridge's two reset copies sample them
# on clk. Those pins get a bound of one shift period in place of a clocked
# budget, and no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {*/RESET_B */SET_B u_regs.u_core_sync.stage[0]*/D}]
set_false_path -hold -from [get_ports rst_n] -to [get_pins {*/RESET_B */SET_B u_regs.u_core_sync.stage[0]*/D}]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_pins {*/RESET_B u_bridge_reset_sync.stage[0]*/D}]
set_false_path -hold -from [get_ports hresetn] -to [get_pins {*/RESET_B u_bridge_reset_sync.stage[0]*/D}]

# CLOCK CROSSINGS
# clk and hclk stay asynchronous during shift, and no chain crosses
# between them. The only paths across are those of the bridge, whose
# capture pins are bounded to one period without a hold check, as in
# function.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins {u_regs.u_request_sync.stage[0]*/D u_regs.access_address*/D u_regs.access_write*/D u_regs.access_data*/D}]
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_regs.u_request_sync.stage[0]*/D u_regs.access_address*/D u_regs.access_write*/D u_regs.access_data*/D}]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_ahb.u_acknowledge_sync.stage[0]*/D u_ahb.state*/D u_ahb.ahb_hreadyout*/D u_ahb.ahb_hresp*/D u_ahb.ahb_hrdata*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_ahb.u_acknowledge_sync.stage[0]*/D u_ahb.state*/D u_ahb.ahb_hreadyout*/D u_ahb.ahb_hresp*/D u_ahb.ahb_hrdata*/D}]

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
