set ::clock_tree_built 1
set input_db $::env(LAYOUT_DIR)/9_detail_route.odb
source flow/open.tcl
set layout_dir $::env(LAYOUT_DIR)
source flow/stage.tcl

# FILL
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# SAVE
# Extraction adds to the database, so the database, DEF and netlist are
# written first. The netlist leaves out the cells that have no logic.
write_db $layout_dir/10_finish.odb
write_def $layout_dir/10_finish.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*} \
    $layout_dir/10_finish.v

# REPORTS
extract_for_timing $layout_dir/10_finish
report_stage_timing finish
