set layout_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(LAYOUT_THREADS)

# ONE CORNER
# A timing model is written in a session that holds its own corner alone,
# because with both loaded the fast model takes the slow clock-to-output.
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set libraries [dict create slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95]
read_liberty $cell_lib_dir/[dict get $libraries $corner].lib
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty $::env(SRAM_LIB_DIR)/${master}_TT_1p8V_25C.lib
}

read_db $layout_dir/11_eco.odb
read_sdc $::env(SDC)
read_spef $layout_dir/11_eco.$corner.spef

# VIEWS
write_timing_model -library_name acu_$corner $views_dir/acu_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/acu.lef
}
