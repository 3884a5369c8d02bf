set_thread_count $::env(LAYOUT_THREADS)

# LIBRARIES
# The power corner is the typical one, as in sign-off's workload figure.
# The SRAMs have a typical view only.
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty $::env(SRAM_LIB_DIR)/${master}_TT_1p8V_25C.lib
}

# DESIGN
foreach name {POWER_DB POWER_SPEF POWER_SDC} {
    if {![file readable $::env($name)]} {
        puts "power_peak: FAIL, $name $::env($name) is missing"
        exit 1
    }
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# MACRO ALLOWANCE
# Sign-off adds a fixed power for each SRAM on top of its Liberty power,
# from the limits file, so the figure is given with and without it.
set allowance_mw 0.0
set channel [open $::env(POWER_LIMITS)]
set limits [read $channel]
close $channel
if {![regexp {\[power\.macro_mw\]\n((?:[^\[\n][^\n]*\n)+)} $limits -> allowance_lines]} {
    puts "power_peak: FAIL, no power.macro_mw table in $::env(POWER_LIMITS)"
    exit 1
}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp -line "^$master\\s*=\\s*(\[0-9.\]+)" $allowance_lines -> each_mw]} {
        puts "power_peak: FAIL, no allowance for [$inst getName] ($master)"
        exit 1
    }
    set allowance_mw [expr {$allowance_mw + $each_mw}]
    incr macro_count
}
if {$macro_count != 9} {
    puts "power_peak: FAIL, $macro_count SRAMs in the layout, 9 expected"
    exit 1
}

# ACTIVITY AND POWER
# Each dump holds the nets of the block's own scope, so its signals reach
# the cell pins through their nets. A later dump replaces the activity of
# every pin that it names.
set report_dir $::env(POWER_DIR)
set summary {}
foreach {label vcd} $::env(POWER_RUNS) {
    if {![file readable $vcd] || [file size $vcd] == 0} {
        puts "power_peak: FAIL, the $label dump $vcd is missing or empty"
        exit 1
    }
    read_vcd -scope $::env(POWER_SCOPE) -nets $vcd

    report_activity_annotation > $report_dir/${label}_annotation.rpt
    set channel [open $report_dir/${label}_annotation.rpt]
    set annotation [read $channel]
    close $channel
    if {![regexp -line {^vcd\s+([0-9]+)$} $annotation -> from_dump]
        || ![regexp -line {^unannotated\s+([0-9]+)$} $annotation -> unannotated]} {
        puts "power_peak: FAIL, no annotation counts in $report_dir/${label}_annotation.rpt"
        exit 1
    }
    set pins 0
    foreach {-> count} [regexp -all -inline -line {^\S+\s+([0-9]+)$} $annotation] {
        incr pins $count
    }
    set annotated_pct [expr {$pins ? 100.0 * $from_dump / $pins : 0.0}]
    puts [format "power_peak: %s dump annotates %d of %d pins (%.2f%%)" $label $from_dump $pins $annotated_pct]
    if {$annotated_pct < $::env(POWER_MIN_ANNOTATED_PCT)} {
        puts "power_peak: FAIL, the $label dump annotates less than $::env(POWER_MIN_ANNOTATED_PCT)% of the pins"
        exit 1
    }

    report_power -digits 6 > $report_dir/${label}_power.rpt
    set channel [open $report_dir/${label}_power.rpt]
    set report [read $channel]
    close $channel
    set figures {}
    foreach group {Sequential Combinational Clock Macro Total} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]
            || ![string is double -strict $total]} {
            puts "power_peak: FAIL, no $group row in $report_dir/${label}_power.rpt"
            exit 1
        }
        dict set figures $group [expr {$total * 1e3}]
    }
    lappend summary $label $figures
}

# SUMMARY
# Logic is the cells outside the SRAMs, clock network included. The SRAM
# figure is their Liberty power plus the allowance.
set lines {}
lappend lines [format "%-10s %9s %9s %9s %9s %9s %9s %9s" run total logic clock sequential combinational "SRAM lib" allowance]
foreach {label figures} $summary {
    set logic [expr {[dict get $figures Sequential] + [dict get $figures Combinational] + [dict get $figures Clock]}]
    lappend lines [format "%-10s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $label \
        [expr {[dict get $figures Total] + $allowance_mw}] $logic [dict get $figures Clock] \
        [dict get $figures Sequential] [dict get $figures Combinational] [dict get $figures Macro] $allowance_mw]
}
set channel [open $report_dir/power_peak.txt w]
puts $channel [join $lines \n]
close $channel
puts "power_peak: estimate in mW at the typical corner, SRAMs from their typical Liberty and the allowance"
