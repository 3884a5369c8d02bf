if {[llength $argv] != 4} {
    puts stderr "usage: tclsh checks/bench_compare.tcl DESIGN_JSON SIGNOFF_BENCH_DIR COMPILED_DIR SKIP_REGEXP"
    exit 2
}
lassign $argv design_file signoff_dir compiled_dir skip_pattern

package require json

proc fail {message} {
    puts "bench_compare: FAIL, $message"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# The bench's own lines: the simulators' report lines, the sign-off
# command's probe lines and empty lines are left out.
proc bench_lines {path skip_pattern} {
    set lines {}
    foreach line [split [read_file $path] \n] {
        if {$line eq "" || [regexp -- $skip_pattern $line]} {
            continue
        }
        lappend lines $line
    }
    return $lines
}

proc finished {lines} {
    return [expr {[llength $lines] > 0 && [regexp {^BENCH (PASS|FAIL)} [lindex $lines end]]}]
}

# RUNS
set design [json::json2dict [read_file $design_file]]
set runs [dict get [dict get $design bench] plusargs]
if {[llength $runs] == 0} {
    fail "no bench runs in $design_file"
}

set failed 0
set index 0
foreach plusargs $runs {
    incr index
    set name [string map {+ {} { } ,} [string trim $plusargs]]
    set signoff_log $signoff_dir/run.$name.log
    set compiled_log $compiled_dir/run_$index.log

    if {![file exists $signoff_log] || ![file exists $compiled_log]} {
        puts "bench_compare: $name: FAIL, missing run ($signoff_log, $compiled_log)"
        incr failed
        continue
    }
    if {[string trim [read_file $compiled_dir/run_$index.name]] ne $name} {
        fail "$compiled_dir/run_$index.name does not name $name"
    }

    set first [bench_lines $signoff_log $skip_pattern]
    set second [bench_lines $compiled_log $skip_pattern]
    if {![finished $first] || ![finished $second]} {
        puts "bench_compare: $name: FAIL, a run did not finish (no BENCH PASS or BENCH FAIL as its last line)"
        incr failed
        continue
    }

    # FIRST DIFFERENCE
    set count [expr {max([llength $first], [llength $second])}]
    set difference -1
    for {set line 0} {$line < $count} {incr line} {
        if {[lindex $first $line] ne [lindex $second $line]} {
            set difference $line
            break
        }
    }
    if {$difference >= 0} {
        puts "bench_compare: $name: FAIL, bench line [expr {$difference + 1}] differs"
        puts "  sign-off bench: [lindex $first $difference]"
        puts "  compiled mode:  [lindex $second $difference]"
        incr failed
        continue
    }
    puts "bench_compare: $name: PASS, [llength $first] lines, last: [lindex $first end]"
}

if {$failed > 0} {
    fail "$failed of [llength $runs] runs differ or are missing"
}
puts "bench_compare: PASS, [llength $runs] runs give the same bench lines in both simulators"
