if {[llength $argv] < 4} {
    puts stderr "usage: gatesyn tools/eco_synth.tcl OUTPUT_DIR TOP CELLS RTL_FILE ..."
    exit 2
}
lassign $argv output_dir top cells
set rtl_files [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
file mkdir $output_dir
set_thread_count 1

# LIBRARIES
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef -library $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

# Only the cells that a spare set holds may be used.
set barred {}
foreach cell [get_lib_cells */sky130_fd_sc_hd__*] {
    if {[regsub {^sky130_fd_sc_hd__} [get_name $cell] ""] ni $cells} {
        lappend barred $cell
    }
}
set_dont_use $barred

# SETTINGS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n}

# DESIGN
read_rtl -top $top {*}$rtl_files
link_design $top

# SYNTHESIS
# No clock is given, so the unit is built for area.
synthesize
report_results
report_self_check
write_netlist $output_dir/$top.v
