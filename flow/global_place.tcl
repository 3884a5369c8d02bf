set input_db $::env(LAYOUT_DIR)/3_scan_swap.odb
source flow/open.tcl
set layout_dir $::env(LAYOUT_DIR)

# GLOBAL PLACEMENT
# The groups draw toward the hub rather than their SRAMs, so the hub region
# is the crowded one. A density of 0.45 halves its global routing overflow
# against 0.6.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density 0.45

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# SAVE
write_db $layout_dir/4_global_place.odb
write_def $layout_dir/4_global_place.def
