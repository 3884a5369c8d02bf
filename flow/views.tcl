set layout_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(LAYOUT_THREADS)

# ONE CORNER
# A timing model is written in a session that holds its own corner alone,
# because with both loaded the fast model takes the slow clock-to-output.
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set libraries [dict create slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95]
set library [dict get $libraries $corner]
read_liberty $cell_lib_dir/$library.lib
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty $::env(SRAM_LIB_DIR)/${master}_TT_1p8V_25C.lib
}

# DESIGN
# The parasitics are those of the views, extracted before this session.
set database $layout_dir/$::env(FINAL_STAGE).odb
set parasitics $views_dir/acu_$corner.spef
read_db $database
read_spef $parasitics

# CONSTRAINTS
# The clock trees are built, so the constraints propagate the clocks and
# count the port budgets from the mean arrival at the registers. A load
# set after the arrivals were measured is timed only once the parasitics
# are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $parasitics

# CLOCK ARRIVAL
# The figures that at_mean_arrival gives for each clock: the register
# nearest the mean arrival, its early and late arrival, and the mean.
set arrivals {}
set table {}
if {[llength [info commands at_mean_arrival]]} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pin [lindex [at_mean_arrival $name] end]
        with_output_to_variable report {report_arrival -digits 6 $pin}
        if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
            error "views: no rising arrival of $name at [get_full_name $pin]"
        }
        set mean [mean_clock_arrival $name]
        dict set arrivals $name [dict create early $early late $late mean $mean]
        lappend table [format "  %-5s %8.4f %8.4f %8.4f  %s" $name $mean $early $late [get_full_name $pin]]
        puts [format "views: %s mean arrival %.4f ns, early %.4f ns, late %.4f ns at %s" \
            $name $mean $early $late [get_full_name $pin]]
    }
}

# STANDALONE CONSTRAINTS
source flow/standalone_sdc.tcl
set heading [list \
    "CLOCK ARRIVAL" \
    "Port budgets count from the mean clock arrival at the registers. As in" \
    "sign-off, a -max delay counts from the late arrival and a -min delay" \
    "from the early arrival of the register nearest that mean. Those" \
    "arrivals are added to the input budgets below and taken off the output" \
    "budgets. Measured on [file tail $database] at $library" \
    "with the derates below and [file tail $parasitics]:" \
    "" \
    "  clock     mean    early     late  register" \
    {*}$table]
write_standalone_sdc $::env(SDC) $views_dir/acu_$corner.sdc $arrivals $heading

# TIMING MODEL
write_timing_model -library_name acu_$corner $views_dir/acu_$corner.lib

# ABSTRACT
# met1 to met4 are closed over the whole die. met5 carries only the power
# grid, so the abstract closes only its straps there and the top can route
# between them.
if {$corner eq "slow"} {
    set lef_file $views_dir/acu.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
                lappend straps [format "     RECT  %g %g %g %g ;" \
                    [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire yMin]) / $dbu}] \
                    [expr {double([$wire xMax]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
            }
        }
    }
    if {![llength $straps]} {
        error "views: no met5 strap in the power grid"
    }

    set channel [open $lef_file]
    set text [read $channel]
    close $channel
    set obstruction [string first "\n  OBS\n" $text]
    if {$obstruction < 0 || ![regexp -indices -start $obstruction {\n    LAYER met5 ;\n(     RECT [^\n]*\n)+} $text span]} {
        error "views: the abstract has no met5 obstruction to replace"
    }
    set text [string replace $text [expr {[lindex $span 0] + 1}] [lindex $span 1] \
        "    LAYER met5 ;\n[join $straps \n]\n"]
    set channel [open $lef_file w]
    puts -nonewline $channel $text
    close $channel
    puts "views: met5 obstruction reduced to [llength $straps] power straps"
}
