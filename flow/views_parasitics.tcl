set layout_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)
set_thread_count $::env(LAYOUT_THREADS)

# LAYOUT
# The hand-off parasitics are extracted from the final DEF by OpenROAD, as
# sign-off extracts them. The router's own extraction of the same layout
# with the same rules put port paths up to 0.19 ns away from sign-off's.
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $layout_dir/lef/*.lef]] {
    read_lef $lef
}
read_def $layout_dir/$::env(FINAL_STAGE).def

source flow/cut_resistance.tcl

# EXTRACTION
# The largest rules for the slow corner and the smallest for the fast one.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner rule} {slow max fast min} {
    extract_parasitics -ext_model_file $rules.$rule.calibre
    write_spef $views_dir/acu_$corner.spef
}
