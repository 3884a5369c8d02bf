set input_db $::env(LAYOUT_DIR)/3_scan_swap.odb
tee -variable constraint_log {source flow/open.tcl}
source flow/hooks.tcl
set layout_dir $::env(LAYOUT_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HUB CROSSING
# The record FIFO closes the north third of the strip at the hub, so every
# wire between the west groups and the hub crosses the band below its west
# half. Cells are held to 20% there during global placement, which took
# the horizontal overflow out of that band.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_record_fifo* [$inst getName]]} {
        set fifo [$inst getBBox]
    }
}
set crossing [create_blockage -max_density 20 -region [list \
    [expr {[$fifo xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {([$fifo xMin] + [$fifo xMax]) / 2.0 / $dbu}] [expr {[$fifo yMin] / double($dbu)}]]]

# PROBE PIN ENTRY
# The 129 probe pins enter the south edge just west of that band. The hub
# logic that the band holds off piled up in front of them, at up to 56% of
# the area against about 35% around it, in the path of the pin nets that
# run west along the edge, and global routing overflowed there. Cells in
# the 300 um in front of the pins are held to 40% during global placement.
set probe_x {}
foreach bterm [$block getBTerms] {
    if {[string match probe_* [$bterm getName]]} {
        foreach bpin [$bterm getBPins] {
            lappend probe_x [[$bpin getBBox] xMin]
        }
    }
}
set entry [create_blockage -max_density 40 -region [list \
    [expr {[tcl::mathfunc::min {*}$probe_x] / double($dbu) - 300.0}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$fifo xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu) + 300.0}]]]

# MACRO EDGES
# Soft blockages keep global placement 20 um clear of every macro edge,
# where the wires turn into the pins.
set edge [expr {round(20.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    create_blockage -soft -region [list \
        [expr {max([$core xMin], [$box xMin] - $edge) / double($dbu)}] \
        [expr {max([$core yMin], [$box yMin] - $edge) / double($dbu)}] \
        [expr {min([$core xMax], [$box xMax] + $edge) / double($dbu)}] \
        [expr {min([$core yMax], [$box yMax] + $edge) / double($dbu)}]]
}

# MERGE COMPARES
# The key registers of every group feed the merge compares of all its
# slots, about 5,800 XORs in a band about 1 mm long beside the allocator,
# and global routing overflowed there. Every cell between those registers
# and the next registers gets two sites on each side, which spreads the
# compares over more area. With one site the compares that feed the
# allocator's removal registers still overflowed in most placements of
# release 1.5 (x 3,050 to 3,240 um). The configuration lookups of the
# spawn unit had the same padding until they were read by number.
proc logic_after {pattern} {
    set cells [dict create]
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set output [$inst findITerm Q]
        if {[string match $pattern [$inst getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $cells [$load getName]]} continue
            if {[$load findITerm CLK] ne "NULL" || [[$load getMaster] isBlock]} continue
            dict set cells [$load getName] 1
            foreach pin [$load getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend nets [$pin getNet]
                }
            }
        }
    }
    return [dict keys $cells]
}
set dense_cells [lsort -unique [logic_after u_threads.g_group*key_data*]]
set_placement_padding -instances $dense_cells -left 2 -right 2
puts "global_place: two sites of padding on [llength $dense_cells] cells of the merge compares"

# RESET NET
# The core reset gets a planned tree once the registers are placed, so the
# repair inside timing-driven placement must leave its net alone.
source flow/reset_net.tcl
[reset_sync_net u_core_reset_sync] setDoNotTouch 1

# GLOBAL PLACEMENT
# The groups draw toward the hub rather than their SRAMs, so the logic
# gathers in the middle of the strip. At a density of 0.45 it filled the
# middle 2.3 mm and overflowed global routing by 8,000 tracks after the
# clock tree. At 0.30 it spreads over 3.2 mm with a few hundred, while 0.25
# stretches the groups' wires and overflows again. The placer's own route
# estimate ended with its busiest 1% at 1.09 times the demand that it aims
# at, so it aims below the capacity. At 0.9 of it, a fresh global route of
# the final placement still kept one to seven single tracks of overflow on
# three of five placer seeds, each where the draw had put it. At 0.85 it
# kept none on the same seeds, but on release 2.0's netlist it kept one
# met2 track among the merge compares once the ECO stage had repaired the
# routed block. At 0.80 it keeps none there.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density 0.30 -routability_target_rc_metric 0.80 {*}$placement_options

# The density cap covers fixed taps and pin drivers, which legalization
# would then refuse, so it goes once the cells are spread.
odb::dbBlockage_destroy $crossing
odb::dbBlockage_destroy $entry

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# CONSTRAINT CHECKS
# An SDC line whose object is missing is only a warning when it is read,
# so the stage fails on it here.
set faults {}
foreach line [split $constraint_log \n] {
    if {[regexp {not found} $line]} {
        lappend faults "constraint matches nothing: [string trim $line]"
    }
}

# Scan inputs are open until the chains are stitched, and pins tied to a
# supply or a tie cell are constants, so neither counts as an endpoint. A
# pin counts as constrained once it has a setup check, since the hold check
# of a reset input is cut on purpose.
tee -variable endpoint_log -quiet {check_setup -verbose -unconstrained_endpoints}
foreach line [split $endpoint_log \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    if {$iterm ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set drivers [lmap driver [$net getITerms] {
            expr {[$driver isOutputSignal] ? [[[$driver getInst] getMaster] getName] : [continue]}
        }]
        if {[llength $drivers] && [lsearch -not $drivers sky130_fd_sc_hd__conb_*] < 0} continue
    }
    set target [get_pins -quiet $name]
    if {![llength $target]} {
        set target [get_ports -quiet $name]
    }
    if {[llength $target] && [llength [find_timing_paths -to $target -path_delay max]]} continue
    lappend faults "unconstrained endpoint: $name"
}

# MACRO CHECKS
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro outside the core: $name"
    }
    if {$x % $grid || $y % $grid || ($x - [$core xMin]) % $site_width} {
        lappend faults "macro off the site grid: $name at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro not fixed: $name is [$inst getPlacementStatus]"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "macros overlap: [$first getName] and [$second getName]"
        }
    }
}

# SUPPLY CHECKS
# The cells are not yet on their rows, so only the grid itself is checked.
foreach net_name {VPWR VGND} {
    if {[catch {check_power_grid -net $net_name -floorplanning} connected] || !$connected} {
        lappend faults "supply not connected: $net_name"
    }
}

foreach fault $faults {
    puts "global_place: $fault"
}
if {[llength $faults]} {
    error "global_place: [llength $faults] faults in constraints, macros or supplies"
}

# SAVE
write_db $layout_dir/4_global_place.odb
write_def $layout_dir/4_global_place.def
