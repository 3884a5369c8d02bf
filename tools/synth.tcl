if {[llength $argv] < 4} {
    puts stderr "usage: gatesyn tools/synth.tcl OUTPUT_DIR CELL_LIST_TCL SDC RTL_FILE ..."
    exit 2
}
lassign $argv output_dir cell_list sdc_file
set rtl_files [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
file mkdir $output_dir

set_thread_count 4

# LIBRARIES
# The standard cells come first, since the first Liberty sets the units.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef -library $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef -library $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef -library $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Every standard cell outside the approved list is barred.
source $cell_list
set barred {}
foreach cell [get_lib_cells */sky130_fd_sc_hd__*] {
    if {[get_name $cell] ni $approved_cells} {
        lappend barred $cell
    }
}
set_dont_use $barred

# SETTINGS
# Registers keep their names and polarity so that the equivalence and
# sign-off checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}

# DESIGN
read_rtl -top acu {*}$rtl_files
link_design acu
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates that the RTL places stay as written, also where their
# enable is constant, and so do the inverters that drive the SRAM
# address and mask pins.
set placed {}
foreach cell [get_cells -hierarchical -quiet {*u_gate *_drive}] {
    if {[get_property $cell ref_name] in {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__inv_16}} {
        lappend placed $cell
    }
}
if {[llength $placed]} {
    set_dont_touch $placed
}
puts "synth: [llength $placed] clock gates and pin drivers kept"

# SYNTHESIS
synthesize -stages $output_dir/stages
report_results
report_self_check

# RESULTS
write_netlist $output_dir/acu.v
file mkdir $output_dir/reference
write_reference -findings $output_dir/reference/reference.findings $output_dir/reference/reference.v
write_cell_counts -netlist $output_dir/acu.v -top acu $output_dir/acu_counts.txt

set cells [get_cells *]
set area 0.0
set macros 0
foreach cell $cells {
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} { incr macros }
}
set flops 0
foreach cell [all_registers -edge_triggered -cells] {
    if {![get_property $cell is_macro]} { incr flops }
}
set latches [llength [all_registers -level_sensitive -cells]]
set gates [llength [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp*"]]

set channel [open $output_dir/acu_cells.txt w]
puts $channel [format "%-12s %d" cells [llength $cells]]
puts $channel [format "%-12s %d" flops $flops]
puts $channel [format "%-12s %d" latches $latches]
puts $channel [format "%-12s %d" clock_gates $gates]
puts $channel [format "%-12s %d" macros $macros]
puts $channel [format "%-12s %.1f" area_um2 $area]
close $channel
