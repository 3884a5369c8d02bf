set ::clock_tree_built 1
set input_db $::env(LAYOUT_DIR)/7_cts.odb
source flow/open.tcl
set layout_dir $::env(LAYOUT_DIR)
source flow/stage.tcl

source flow/route_layers.tcl

# Adds up the overflow of the global routes as they stand, from the
# router's congestion markers, one for each gcell edge over its adjusted
# capacity. With no marker there is no overflow.
proc routes_overflow {} {
    set overflow 0
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers eq "NULL"} {
        return 0
    }
    foreach marker [$markers getAllMarkers] {
        if {![regexp {capacity:(\d+) usage:(\d+)} [$marker getComment] -> capacity usage]} {
            error "global_route: congestion marker without capacity and usage: [$marker getComment]"
        }
        incr overflow [expr {$usage - $capacity}]
    }
    return $overflow
}

# Writes the congestion markers in the form of the router's own report.
proc write_congestion_report {path} {
    set report [open $path w]
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        foreach marker [$markers getAllMarkers] {
            set sources {}
            foreach source [$marker getSources] {
                lappend sources "net:[$source getName]"
            }
            set box [$marker getBBox]
            puts $report "violation type: [[$marker getCategory] getName]"
            puts $report "\tsrcs: [join $sources]"
            puts $report "\tcomment: [$marker getComment]"
            puts $report [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer -" \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    close $report
}

# GLOBAL ROUTE
set overflow [route_all $layout_dir/congestion_first.rpt]
puts "global_route: first route, overflow $overflow tracks"

# REPAIR ON GLOBAL ROUTES
# Sign-off's extraction read up to 6% more slew than these estimates on the
# long address nets to the far history SRAM, so slew and load keep a
# margin of 15%.
estimate_parasitics -global_routing
report_stage_timing global_route_first
global_route -start_incremental
repair_design_free_test_mode -slew_margin 15 -cap_margin 15
repair_timing -setup
repair_timing -hold -hold_margin 0.05 {*}$hold_options
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental

# SRAM GATE AREAS
# The macros' own views give their inputs no gate area, so nets into them
# would never be repaired. The run-time copies of their LEF carry one, and
# it is put on the masters here before the repair.
set copies [glob -nocomplain $layout_dir/lef/*.lef]
if {![llength $copies]} {
    error "global_route: no SRAM LEF copies in $layout_dir/lef"
}
set db [ord::get_db]
foreach path $copies {
    set lef [open $path]
    while {[gets $lef line] >= 0} {
        regexp {^\s*MACRO\s+(\S+)} $line -> macro
        regexp {^\s*PIN\s+(\S+)} $line -> pin
        if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
            set mterm [[$db findMaster $macro] findMTerm $pin]
            if {![$mterm hasDefaultAntennaModel]} {
                [$mterm createDefaultAntennaModel] addGateAreaEntry $area
            }
        }
    }
    close $lef
}

# ANTENNAS
# The router keeps the markers of an earlier route where an update leaves
# no overflow, so they are cleared before this last update.
global_route -start_incremental
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
detailed_placement
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
global_route -end_incremental
check_placement

# FINAL ROUTES
# The routes of the first global route stand, and each repair above has
# rerouted only the nets that it touched. A fresh route of every net here,
# as before, ended with more overflow than the last update in each of
# eight layouts, since the router stops after six rounds once every edge
# over its adjusted capacity still has free tracks.
set overflow [routes_overflow]
write_congestion_report $layout_dir/congestion.rpt
set antennas [check_antennas]
puts "global_route: overflow $overflow tracks, $antennas antenna violations"

# REPORTS
estimate_parasitics -global_routing
report_stage_timing global_route

# SAVE
# Overflow left here is not fatal, because the detailed router is the
# judge of what fits and that stage fails on any violation. The count and
# the report stay for the record.
write_db $layout_dir/8_global_route.odb
write_def $layout_dir/8_global_route.def
if {$overflow > 0} {
    puts "global_route: WARNING $overflow tracks of overflow left, see $layout_dir/congestion.rpt"
}
