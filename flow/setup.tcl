set output_dir [lindex $argv 0]
if {$output_dir eq ""} {
    puts stderr "usage: tclsh flow/setup.tcl OUTPUT_DIR"
    exit 2
}
if {![info exists env(PDK_ROOT)]} {
    puts stderr "setup: PDK_ROOT is not set"
    exit 2
}
set lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# LIBERTY READER
proc read_cells {path} {
    set channel [open $path r]
    set stack {}
    set cells [dict create]
    set cell ""
    set pin ""
    set storage ""
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "\""} continue

        if {[regexp {^(\w+)\s*\((.*)\)\s*\{$} $line -> group name]} {
            set name [string trim $name "\" "]
            lappend stack $group
            set depth [llength $stack]
            if {$depth == 2 && $group eq "cell"} {
                set cell $name
                dict set cells $cell [dict create gate 0 pins {} storage {}]
            } elseif {$depth == 3 && $group eq "pin"} {
                set pin $name
                dict set cells $cell pins $pin [dict create direction "" function ""]
            } elseif {$depth == 3 && $group in {ff latch statetable}} {
                set storage [llength [dict get $cells $cell storage]]
                dict set cells $cell storage $storage [dict create kind $group clear 0 preset 0]
            }
            continue
        }

        if {$line eq "\}"} {
            set stack [lrange $stack 0 end-1]
            continue
        }

        if {![regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} continue
        set depth [llength $stack]
        set group [lindex $stack end]
        if {$depth == 2 && $group eq "cell"} {
            if {$key eq "clock_gating_integrated_cell"} {
                dict set cells $cell gate 1
            }
        } elseif {$depth == 3 && $group eq "pin" && $key in {direction function}} {
            dict set cells $cell pins $pin $key $value
        } elseif {$depth == 3 && $group in {ff latch} && $key in {clear preset}} {
            dict set cells $cell storage $storage $key 1
        }
    }
    close $channel
    if {[llength $stack]} {
        error "$path ends inside [join $stack /]"
    }
    return $cells
}

# FUNCTION EVALUATION
# A Liberty function becomes a Tcl expression over the array v. Precedence,
# from high to low: ! and ', then ^, then & * and a space, then | and +.
proc function_tokens {text} {
    set tokens {}
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^&*|+()]|\s+} $text] {
        if {[string is space $token]} {
            lappend tokens " "
        } else {
            lappend tokens $token
        }
    }
    set joined [string map {" " ""} [join $tokens ""]]
    if {$joined ne [string map {" " ""} $text]} {
        error "unreadable function '$text'"
    }
    # A space is an AND only between two operands.
    set cleaned {}
    set count [llength $tokens]
    for {set index 0} {$index < $count} {incr index} {
        set token [lindex $tokens $index]
        if {$token ne " "} {
            lappend cleaned $token
            continue
        }
        set before [lindex $cleaned end]
        set after [lindex $tokens [expr {$index + 1}]]
        if {$before ni {"" ! ^ & * | + (} && $after ni {"" " " ' ^ & * | + )}} {
            lappend cleaned &
        }
    }
    return $cleaned
}

proc parse_or {tokens_var} {
    upvar $tokens_var tokens
    set result [parse_and tokens]
    while {[lindex $tokens 0] in {| +}} {
        set tokens [lrange $tokens 1 end]
        set result "($result || [parse_and tokens])"
    }
    return $result
}

proc parse_and {tokens_var} {
    upvar $tokens_var tokens
    set result [parse_xor tokens]
    while {[lindex $tokens 0] in {& *}} {
        set tokens [lrange $tokens 1 end]
        set result "($result && [parse_xor tokens])"
    }
    return $result
}

proc parse_xor {tokens_var} {
    upvar $tokens_var tokens
    set result [parse_unary tokens]
    while {[lindex $tokens 0] eq "^"} {
        set tokens [lrange $tokens 1 end]
        set result "($result != [parse_unary tokens])"
    }
    return $result
}

proc parse_unary {tokens_var} {
    upvar $tokens_var tokens
    set token [lindex $tokens 0]
    set tokens [lrange $tokens 1 end]
    if {$token eq "!"} {
        return "(![parse_unary tokens])"
    }
    if {$token eq "("} {
        set result [parse_or tokens]
        if {[lindex $tokens 0] ne ")"} { error "unbalanced parentheses" }
        set tokens [lrange $tokens 1 end]
    } elseif {$token in {0 1}} {
        set result $token
    } elseif {[regexp {^[A-Za-z_]} $token]} {
        set result "\$v($token)"
    } else {
        error "unexpected '$token'"
    }
    while {[lindex $tokens 0] eq "'"} {
        set tokens [lrange $tokens 1 end]
        set result "(!$result)"
    }
    return $result
}

# Truth table of the function over the given inputs, first input as the
# lowest bit of the row number.
proc truth_table {function inputs} {
    set tokens [function_tokens $function]
    set expression [parse_or tokens]
    if {[llength $tokens]} { error "trailing text in '$function'" }
    set table {}
    set count [llength $inputs]
    for {set row 0} {$row < (1 << $count)} {incr row} {
        for {set bit 0} {$bit < $count} {incr bit} {
            set v([lindex $inputs $bit]) [expr {($row >> $bit) & 1}]
        }
        lappend table [expr $expression ? 1 : 0]
    }
    return $table
}

# Every input moves the output one way only, and each one moves it somewhere.
proc is_unate {table count} {
    for {set bit 0} {$bit < $count} {incr bit} {
        set rises 0
        set falls 0
        for {set row 0} {$row < (1 << $count)} {incr row} {
            if {$row & (1 << $bit)} continue
            set low [lindex $table $row]
            set high [lindex $table [expr {$row | (1 << $bit)}]]
            if {$high > $low} { incr rises }
            if {$high < $low} { incr falls }
        }
        if {($rises && $falls) || (!$rises && !$falls)} { return 0 }
    }
    return 1
}

proc ones {row} {
    set count 0
    for {} {$row} {set row [expr {$row >> 1}]} { incr count [expr {$row & 1}] }
    return $count
}

# CLASSIFICATION
# Returns the rule that bars the cell, or an empty string.
proc banned_by {name cell} {
    if {[string match *__lpflow_* $name]} {
        return "low-power-flow cell"
    }

    set sequential [expr {[dict size [dict get $cell storage]] > 0}]
    foreach {index storage} [dict get $cell storage] {
        if {[dict get $storage kind] eq "latch" && ![dict get $cell gate]} {
            return "latch"
        }
        if {[dict get $storage clear] && [dict get $storage preset]} {
            return "flop with set and reset"
        }
    }

    set inputs {}
    set outputs {}
    dict for {pin data} [dict get $cell pins] {
        switch -- [dict get $data direction] {
            input { lappend inputs $pin }
            output { lappend outputs $pin }
        }
    }
    set count [llength $inputs]
    set function ""
    if {[llength $outputs] == 1} {
        set function [dict get $cell pins [lindex $outputs 0] function]
    }

    # Buffers and inverters, clock ones included, may have any drive.
    set table {}
    if {!$sequential && $function ne ""} {
        set table [truth_table $function $inputs]
    }
    set buffer_or_inverter [expr {$count == 1 && $table in {{0 1} {1 0}}}]
    if {[llength $outputs] && !$buffer_or_inverter
            && [regexp {_(\d+)$} $name -> drive] && $drive >= 12} {
        return "drive $drive"
    }

    # A full adder's sum is a three-input XOR and its carry a majority, so
    # every output of a multi-output cell is held to the three-input rule.
    set tables {}
    if {!$sequential && $count == 3} {
        foreach output $outputs {
            set output_function [dict get $cell pins $output function]
            if {$output_function ne ""} {
                lappend tables [truth_table $output_function $inputs]
            }
        }
    }
    if {$table eq "" && ![llength $tables]} {
        return ""
    }
    if {$count == 3} {
        set parity {}
        set majority {}
        for {set row 0} {$row < 8} {incr row} {
            lappend parity [expr {[ones $row] & 1}]
            lappend majority [expr {[ones $row] >= 2}]
        }
        set inverted_parity [lmap bit $parity { expr {!$bit} }]
        set inverted_majority [lmap bit $majority { expr {!$bit} }]
        foreach output_table $tables {
            if {$output_table eq $parity || $output_table eq $inverted_parity} {
                return "three-input xor"
            }
            if {$output_table eq $majority || $output_table eq $inverted_majority} {
                return "three-input majority"
            }
        }
    }
    if {$table eq ""} {
        return ""
    }
    set high [tcl::mathop::+ {*}$table]
    if {$count >= 5 && [is_unate $table $count] && $high != 1 && $high != (1 << $count) - 1} {
        return "and-or of $count inputs"
    }
    return ""
}

# READ EVERY CORNER
set verdicts [dict create]
foreach corner $corners {
    set path $lib_dir/sky130_fd_sc_hd__$corner.lib
    if {![file readable $path]} {
        puts stderr "setup: cannot read $path"
        exit 1
    }
    set cells [read_cells $path]
    if {[dict size $cells] == 0} {
        puts stderr "setup: no cells in $path"
        exit 1
    }
    dict for {name cell} $cells {
        dict set verdicts $corner $name [banned_by $name $cell]
    }
    puts "setup: $corner [dict size $cells] cells"
}

# The corners must list the same cells and bar the same ones, or a cell
# approved at the slow corner could be missing from hold repair.
set reference [lindex $corners 0]
foreach corner [lrange $corners 1 end] {
    if {[lsort [dict keys [dict get $verdicts $corner]]] ne [lsort [dict keys [dict get $verdicts $reference]]]} {
        puts stderr "setup: $corner and $reference list different cells"
        exit 1
    }
    dict for {name rule} [dict get $verdicts $corner] {
        if {$rule ne [dict get $verdicts $reference $name]} {
            puts stderr "setup: $name is '$rule' at $corner but '[dict get $verdicts $reference $name]' at $reference"
            exit 1
        }
    }
}

# PHYSICAL-ONLY CELLS
# Taps and fill have a LEF view but no Liberty view. No rule bars them, so
# they join the approved list.
set lef_path $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
if {![file readable $lef_path]} {
    puts stderr "setup: cannot read $lef_path"
    exit 1
}
set channel [open $lef_path r]
set physical {}
set macro ""
while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} continue
    if {$macro ne "" && [regexp {^\s+CLASS\s+CORE\s+(SPACER|WELLTAP)\s*;} $line]} {
        if {![dict exists $verdicts $reference $macro]} {
            lappend physical $macro
        }
        set macro ""
    }
}
close $channel
if {![llength $physical]} {
    puts stderr "setup: no tap or fill cells in $lef_path"
    exit 1
}

# WRITE THE LISTS
set approved $physical
set banned {}
foreach name [dict keys [dict get $verdicts $reference]] {
    set rule [dict get $verdicts $reference $name]
    if {$rule eq ""} {
        lappend approved $name
    } else {
        lappend banned [list $name $rule]
    }
}
set approved [lsort $approved]
set banned [lsort -index 0 $banned]

file mkdir $output_dir
set channel [open $output_dir/approved_cells.txt w]
puts $channel [join $approved \n]
close $channel

set channel [open $output_dir/banned_cells.txt w]
foreach entry $banned {
    puts $channel [join $entry \t]
}
close $channel

set channel [open $output_dir/cells.tcl w]
puts $channel "set approved_cells [list $approved]"
puts $channel "set banned_cells [list [lmap entry $banned { lindex $entry 0 }]]"
close $channel

puts "setup: [llength $approved] approved ([llength $physical] without timing), [llength $banned] banned"
