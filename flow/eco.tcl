set ::clock_tree_built 1
set input_db $::env(LAYOUT_DIR)/10_finish.odb
source flow/open.tcl
set layout_dir $::env(LAYOUT_DIR)
set block [ord::get_db_block]
source flow/stage.tcl

# BEFORE
extract_for_timing $layout_dir/11_eco_before
report_stage_timing eco_before

# FILL
# The fill comes out before each round, decaps too, which remove_fillers
# leaves in place and which took all the room the repair needed.
proc remove_fill {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}

proc place_fill {} {
    filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
        sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
}

remove_fill

# Records each cell's master and place, to find what a repair changed.
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

# EXTRACTION
# The rounds read the block as sign-off does, extracted by OpenROAD from a
# DEF. The router's own extraction read a third less load on the 560 um
# wire from probe_data[17]'s input buffer to its register (70 against
# 101 fF, the couplings to its neighbours), where hold repair then left a
# dlygate4sd1_1 that sign-off read 0.3% over its load limit.
proc extract_as_signoff {stem} {
    file mkdir $stem
    write_def $stem/block.def
    exec env FINAL_STAGE=[file tail $stem]/block VIEWS_DIR=$stem \
        $::env(OPENROAD) -exit -no_init -threads $::env(LAYOUT_THREADS) flow/views_parasitics.tcl \
        > $stem/extract.log 2>@1
    file delete $stem/block.def
    foreach corner {slow fast} {
        read_spef -corner $corner $stem/acu_$corner.spef
    }
}

# One round of repair on extracted wires. Only new and resized cells may
# move, every other cell being locked while they are legalized, and the
# nets of every changed cell are routed again.
proc repair_round {round margin} {
    global block layout_dir hold_options
    extract_as_signoff $layout_dir/11_eco_round$round
    set before [cell_states]
    global_route -start_incremental
    repair_design_free_test_mode -slew_margin 15 -cap_margin 15
    repair_timing -setup -setup_margin $margin
    repair_timing -hold -hold_margin 0.05 {*}$hold_options

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
                && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            lappend changed $inst
        }
    }
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    puts "eco: round $round, [llength $changed] cells changed, [dict size $nets] nets to route again"

    # Rerouted long nets can break the antenna rules again, so antenna
    # repair and routing go round until both are clean.
    set drc_report $layout_dir/11_eco_drc.rpt
    for {set pass 1} {$pass <= 3} {incr pass} {
        file delete $drc_report
        detailed_route -output_drc $drc_report -verbose 1
        set violations [route_violations $drc_report]
        set antennas [check_antennas]
        puts "eco: round $round, $violations DRC violations, $antennas antenna violations"
        if {$antennas == 0} break
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
        detailed_placement
    }
    return [list $violations $antennas]
}

# Returns the worst setup slack at the slow corner and the worst hold
# slack at the fast one over both clocks, in ns, on the extraction that
# the last round read.
proc worst_slacks {} {
    set setup 1e9
    set hold 1e9
    foreach clock {clk hclk} {
        set path [lindex [find_timing_paths -path_group $clock -path_delay max -corner slow -group_path_count 1] 0]
        set setup [expr {min($setup, [$path slack] * 1e9)}]
        set path [lindex [find_timing_paths -path_group $clock -path_delay min -corner fast -group_path_count 1] 0]
        set hold [expr {min($hold, [$path slack] * 1e9)}]
    }
    return [list $setup $hold]
}

# REPAIR
# A second round takes the slew that the first round's new wires bring.
# Further rounds follow, up to five, until the routed block with its fill
# meets setup and hold. The fill's decaps took up to 0.12 ns of setup slack, so
# repair, which runs without them, aims 0.2 ns above zero and 0.1 ns more
# in each further round.
set round 0
while {1} {
    incr round
    lassign [repair_round $round [expr {0.1 * ($round + 1)}]] violations antennas
    place_fill
    extract_as_signoff $layout_dir/11_eco_check$round
    lassign [worst_slacks] setup hold
    puts [format "eco: after round %d with fill, setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" $round $setup $hold]
    if {$round >= 2 && $setup >= 0.0 && $hold >= 0.0} break
    if {$round >= 5} break
    remove_fill
}

# SAVE
# Extraction adds to the database, so the database, DEF and netlist are
# written first.
write_db $layout_dir/11_eco.odb
write_def $layout_dir/11_eco.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*} \
    $layout_dir/11_eco.v

# AFTER
extract_as_signoff $layout_dir/11_eco_after
report_stage_timing eco
if {$violations > 0 || $antennas > 0} {
    error "eco: $violations DRC and $antennas antenna violations left"
}
lassign [worst_slacks] setup hold
if {$setup < 0.0 || $hold < 0.0} {
    error [format "eco: setup WNS %.3f ns, hold WNS %.3f ns after %d rounds" $setup $hold $round]
}
