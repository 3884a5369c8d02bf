lassign $argv stage synth_dir netlist
if {$stage ni {synth placed} || $netlist eq ""} {
    puts stderr "usage: tclsh tools/equiv.tcl synth|placed SYNTH_DIR NETLIST"
    exit 2
}
foreach path [list $netlist $synth_dir/reference/reference.v $synth_dir/stages] {
    if {![file exists $path]} {
        puts stderr "equiv: $path is missing"
        exit 2
    }
}

# WORK FOLDER
# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real synthesis folder with the candidate
# copied one level below.
set work [file normalize $synth_dir]
set folder equiv_$stage
file delete -force $work/$folder
file mkdir $work/$folder

set channel [open $netlist r]
set text [read $channel]
close $channel

# The placed netlist has scan chains. Their outputs are taken off both
# sides, and the scan enable is held low.
if {$stage eq "placed"} {
    if {![regexp {module\s+acu\s*\(([^;]*)\);} $text -> header]} {
        puts stderr "equiv: no module acu in $netlist"
        exit 2
    }
    set ports [lsearch -all -inline -not -exact [lmap port [split $header ","] { string trim $port }] scan_out]
    set text [string map [list $header [join $ports ", "]] $text]
    if {![regsub {output\s+(\[7:0\]\s+)scan_out\s*;} $text {wire \1scan_out;} text]} {
        puts stderr "equiv: no scan_out port in $netlist"
        exit 2
    }
    set reference reference/reference_noscan.v
    if {![file exists $work/$reference]} {
        puts stderr "equiv: $reference is missing"
        exit 2
    }
} else {
    set reference reference/reference.v
}

set channel [open $work/$folder/acu.v w]
puts -nonewline $channel $text
close $channel

# JOB
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set libraries [list \
    $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
    $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
set quoted [join [lmap library $libraries { string cat ' $library ' }] ", "]

set job [list \
    "input_paths:" \
    "  - \['$reference', '$reference.boxes'\]" \
    "  - \['$folder/acu.v', '$reference.boxes'\]" \
    "verilog_design1_top: 'acu'" \
    "verilog_design2_top: 'acu'" \
    "liberty_files: \[$quoted\]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: \['clk', 'hclk'\]" \
    "control_rule: off" \
    "hints: \['stages'\]" \
    "threads: 4" \
    "budget_wall_s: 3600" \
    "report_json: '$folder/report.json'"]
if {$stage eq "placed"} {
    lappend job "constants: {scan_en: 0}"
    lappend job "ignored_cells: \['sky130_fd_sc_hd__tapvpwrvgnd_1', 'sky130_fd_sc_hd__tapvgnd_1', 'sky130_fd_sc_hd__tapvgnd2_1', 'sky130_fd_sc_hd__tap_1', 'sky130_fd_sc_hd__tap_2', 'sky130_fd_sc_hd__fill_1', 'sky130_fd_sc_hd__fill_2', 'sky130_fd_sc_hd__fill_4', 'sky130_fd_sc_hd__fill_8'\]"
}
set channel [open $work/$folder/job.yaml w]
puts $channel [join $job \n]
close $channel

# RUN
# Only exit 0 is a proof. A real difference can also end as 2, no answer.
cd $work
set status 0
if {[catch {exec eqcheck --config $folder/job.yaml > $folder/equiv.log 2>@1} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 5}]
}
set channel [open $folder/equiv.log r]
set verdicts [lsearch -all -inline [split [read $channel] \n] *Verdict:*]
close $channel
puts "equiv: $stage exit $status"
if {[llength $verdicts]} { puts [lindex $verdicts end] }
if {$status != 0} {
    puts "equiv: see $work/$folder/equiv.log"
    exit 1
}
