set ::clock_tree_built 1
set input_db $::env(LAYOUT_DIR)/8_global_route.odb
source flow/open.tcl
set layout_dir $::env(LAYOUT_DIR)
source flow/stage.tcl

# DETAILED ROUTE
set drc_report $layout_dir/9_detail_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
set violations [route_violations $drc_report]
set antennas [check_antennas]
puts "detail_route: $violations DRC violations, $antennas antenna violations"

# SAVE
# Extraction adds to the database, so it is written first.
set stage 9_detail_route
if {$violations > 0} {
    set stage 9_detail_route_failed
}
write_db $layout_dir/$stage.odb
write_def $layout_dir/$stage.def

# REPORTS
extract_for_timing $layout_dir/9_detail_route
report_stage_timing detail_route
if {$violations > 0} {
    error "detail_route: $violations DRC violations left, see $drc_report"
}
