if {[llength $argv] != 2} {
    puts stderr "usage: tclsh flow/power_duty_table.tcl DUTY_DIR WINDOW_RUN"
    exit 2
}
lassign $argv duty_dir window_run

proc fail {message} {
    puts "power_duty: FAIL, $message"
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

# ONE ROW A RUN
# Duty is the share of all core cycles of the run in which a port is
# requested, and live the mean count of slots that hold an attempt that
# has not ended. A run that fails still gives its figures, and the last
# column says so.
puts [format "%-14s %8s %7s %7s %7s %7s %6s  %s" run cycles armed duty lowest highest live bench]
set best_run ""
set best_duty -1.0
foreach line [split [string trim [read_file $duty_dir/runs.txt]] \n] {
    set name [lindex $line 0]
    set text [read_file $duty_dir/duty_$name.txt]
    if {![regexp -line {^ports((?: [0-9.]+){12})$} $text -> ports]
        || ![regexp -line {^duty ([0-9]+) cycles [0-9]+ armed ([0-9.]+) mean ([0-9.]+) live ([0-9.]+)} $text -> cycles armed mean live]} {
        fail "no summary in $duty_dir/duty_$name.txt"
    }
    set ports [lsort -real $ports]
    set verdict FAIL
    if {[regexp -line {^BENCH PASS$} [read_file $duty_dir/$name.log]]} {
        set verdict PASS
    }
    puts [format "%-14s %8d %6.1f%% %6.2f%% %6.2f%% %6.2f%% %6.2f  %s" $name $cycles [expr {100 * $armed}] [expr {100 * $mean}] \
        [expr {100 * [lindex $ports 0]}] [expr {100 * [lindex $ports end]}] $live $verdict]
    if {$mean > $best_duty} {
        set best_duty $mean
        set best_run $name
    }
    if {$name eq $window_run} {
        if {![regexp -line {^window ([0-9.]+) ([0-9.]+) cycles ([0-9]+) mean ([0-9.]+) live ([0-9.]+)} $text -> \
                from to window_cycles window_mean window_live]} {
            fail "the window lies outside the $name run"
        }
        set window [format "power_duty: window of %s from %.3f to %.3f ns, %d cycles, duty %.2f%%, %.2f live slots" \
            $name $from $to $window_cycles [expr {100 * $window_mean}] $window_live]
    }
}
if {![info exists window]} {
    fail "no run $window_run in $duty_dir/runs.txt"
}
puts "power_duty: highest duty in $best_run, [format %.2f%% [expr {100 * $best_duty}]]"
puts $window
