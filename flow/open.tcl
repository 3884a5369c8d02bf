# THREADS
set_thread_count $::env(LAYOUT_THREADS)

# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# The SRAMs have a typical view only, so it stands in at both corners.
define_corners slow fast
read_liberty -corner slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach master $sram_masters {
    read_liberty -corner slow $::env(SRAM_LIB_DIR)/${master}_TT_1p8V_25C.lib
    read_liberty -corner fast $::env(SRAM_LIB_DIR)/${master}_TT_1p8V_25C.lib
}

# DESIGN
if {[info exists input_db]} {
    read_db $input_db
} else {
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    foreach master $sram_masters {
        read_lef $sram_dir/lef/$master.lef
    }
    read_verilog $::env(NETLIST)
    link_design acu
}
read_sdc $::env(SDC)

# CELLS
source $::env(SETUP_DIR)/cells.tcl
set_dont_use $banned_cells

# Probe cells carry shapes on every metal, and spare-cell macros are not
# logic, so repair must not pick them even though the list allows them.
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__macro_sparecell}

# WIRES
source $platform_dir/setRC.tcl
source flow/cut_resistance.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}

# Layers need tracks, which the floorplan makes.
if {[info exists input_db]} {
    set_routing_layers -signal met1-met4 -clock met3-met4
}
