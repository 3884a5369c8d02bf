if {[llength $argv] < 2} {
    puts stderr "usage: tclsh checks/approved_cells.tcl APPROVED_LIST NETLIST_OR_DEF \[MACRO ...\]"
    exit 2
}
lassign $argv list_path design_path
set macros [lrange $argv 2 end]

proc fail {message} {
    puts stderr "approved_cells: $message"
    puts "CELLS FAIL"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# APPROVED LIST
set approved [dict create]
foreach name [split [read_file $list_path] \n] {
    set name [string trim $name]
    if {$name ne ""} { dict set approved $name 1 }
}
if {![dict size $approved]} { fail "$list_path is empty" }
foreach name $macros { dict set approved $name 1 }

# INSTANCES FROM A DEF
# Every component counts, placed or not, including taps, fill and the
# tree and repair buffers.
proc def_instances {text} {
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text $start]
    if {$start < 0 || $end < 0} { fail "no COMPONENTS section" }
    set head_end [string first ";" $text $start]
    if {![regexp {^\s*COMPONENTS\s+(\d+)\s*$} [string range $text $start $head_end-1] -> declared]} {
        fail "unreadable COMPONENTS line"
    }
    # A regexp over a section of this size is slow in Tcl, so each
    # statement is taken apart with scan.
    set body [string range $text $head_end+1 $end]
    set instances {}
    foreach statement [split $body ";"] {
        if {[scan $statement " - %s %s" instance cell] == 2} {
            lappend instances $instance $cell
        } elseif {[string trim $statement] ne ""} {
            fail "unreadable component '[string range [string trim $statement] 0 80]'"
        }
    }
    if {[llength $instances] / 2 != $declared} {
        fail "COMPONENTS declares $declared but lists [expr {[llength $instances] / 2}]"
    }
    return $instances
}

# INSTANCES FROM A STRUCTURAL NETLIST
# Instances of modules defined in the same file are hierarchy, and only
# their leaves count.
proc cut_between {text open close} {
    set kept {}
    set from 0
    while {[set start [string first $open $text $from]] >= 0} {
        set end [string first $close $text [expr {$start + [string length $open]}]]
        if {$end < 0} { fail "unclosed '$open'" }
        append kept [string range $text $from $start-1] " "
        set from [expr {$end + [string length $close]}]
    }
    append kept [string range $text $from end]
}

proc netlist_instances {text} {
    set text [cut_between $text "/*" "*/"]
    set text [cut_between $text "(*" "*)"]
    regsub -all {//[^\n]*} $text " " text
    regsub -all {`[^\n]*} $text " " text

    set defined [regexp -all -inline {(?:^|\s)module\s+([A-Za-z_\\][^\s(;#]*)} $text]
    set modules [dict create]
    foreach {match name} $defined { dict set modules $name 1 }
    if {![dict size $modules]} { fail "no module in the netlist" }

    set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri tri0 tri1 wand wor parameter localparam defparam}
    set instances {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        while {[regexp {^endmodule\s*(.*)$} $statement -> statement]} {}
        if {$statement eq ""} continue
        set word [lindex [regexp -inline {^\S+} $statement] 0]
        if {$word in $keywords} continue
        if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $statement -> cell instance]} {
            fail "unreadable statement '[string range $statement 0 80]'"
        }
        if {[dict exists $modules $cell]} continue
        lappend instances $instance $cell
    }
    return $instances
}

# COUNT
set text [read_file $design_path]
if {[regexp {(^|\n)\s*DESIGN\s+\S+\s*;} [string range $text 0 65535]]} {
    set instances [def_instances $text]
} else {
    set instances [netlist_instances $text]
}
if {![llength $instances]} { fail "no instances in $design_path" }

set outside [dict create]
set total 0
foreach {instance cell} $instances {
    incr total
    if {![dict exists $approved $cell]} { dict incr outside $cell }
}

set count [tcl::mathop::+ 0 {*}[dict values $outside]]
puts "approved_cells: $design_path has $total instances, $count outside the approved list"
foreach cell [lsort [dict keys $outside]] {
    puts [format "  %-40s %d" $cell [dict get $outside $cell]]
}
if {$count} {
    puts "CELLS FAIL"
    exit 1
}
puts "CELLS PASS"
