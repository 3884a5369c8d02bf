set layout_dir $::env(LAYOUT_DIR)
set stages $::env(GROWTH_STAGES)
set kinds {
    logic flops "clock gates" "gate copies" "clock tree" "SRAM drivers" "tie cells" "port buffers" "reset tree"
    "placement buffers" "slew and load" "setup repair" "rebuilt logic" "hold buffers" "antenna buffers" "antenna diodes"
    spares other
}
set physical {taps decaps fill macros}

foreach stage $stages {
    if {![file exists $layout_dir/$stage.odb]} {
        error "cell_growth: no database $layout_dir/$stage.odb"
    }
}

proc stage_number {stage} {
    if {![regexp {^(\d+)_} $stage -> number]} {
        error "cell_growth: stage $stage has no number"
    }
    return [scan $number %d]
}

proc is_buffer {master} {
    return [regexp {__(clk)?(buf|inv|bufbuf|bufinv)_\d+$} [$master getName]]
}

# CLOCK NETS
# Walks back from every clock pin of a register, gate or macro through
# buffers, inverters and clock gates, and returns the nets passed.
proc clock_nets {block} {
    set nets [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isClocked] || ![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            while {$net ne "NULL" && ![dict exists $nets $net]} {
                dict set nets $net 1
                set driver ""
                foreach candidate [$net getITerms] {
                    if {[$candidate isOutputSignal]} {
                        set driver [$candidate getInst]
                    }
                }
                if {$driver eq ""} break
                set master [$driver getMaster]
                if {[is_buffer $master]} {
                    set net [[$driver getFirstInput] getNet]
                } elseif {[string match *__sdlclkp_* [$master getName]]} {
                    set net [[$driver findITerm CLK] getNet]
                } else {
                    break
                }
            }
        }
    }
    return $nets
}

# KINDS
# Macros, taps, decaps, fill, diodes, flops, clock gates and tie cells go
# by their master, and a gate whose name ends in _copy by the tree stage's
# copies. The other cells go by the names that their step gives them:
# _drive for the SRAM pin drivers of synthesis and _drive_buffer for the
# buffers ahead of them, spare_ for spares, input and output for the port
# buffers, reset_tree_ for the reset tree, hold for hold repair, antbuf and antload for antenna repair, load_slew and max_cap for slew and load
# repair, rebuffer and split for setup repair, remap for the logic that it
# rebuilds. Global placement also names its buffers rebuffer, so a
# rebuffer first seen before detailed placement (stage 6) is counted as
# the placer's. A buffer or inverter on a clock net is a tree cell,
# whatever its name. Synthesis names its own cells _N_ or by their place in
# the hierarchy.
proc kind_of {inst born clock_nets} {
    set name [$inst getName]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} { return macros }
    if {[string match *__tapvpwrvgnd_* $cell]} { return taps }
    if {[string match *__decap_* $cell]} { return decaps }
    if {[string match *__fill_* $cell]} { return fill }
    if {[string match spare_* $name]} { return spares }
    if {[string match *__diode_* $cell]} { return "antenna diodes" }
    if {[regexp {__s?e?df} $cell]} { return flops }
    if {[regexp {__s?dlclkp_} $cell]} {
        return [expr {[regexp {_copy\d+$} $name] ? "gate copies" : "clock gates"}]
    }
    if {[regexp {_drive(_buffer)?$} $name]} { return "SRAM drivers" }
    if {[string match *__conb_* $cell]} { return "tie cells" }
    if {[regexp {^(input|output)\d+$} $name]} { return "port buffers" }
    if {[string match reset_tree_* $name]} { return "reset tree" }
    if {[regexp {^hold\d+$} $name]} { return "hold buffers" }
    if {[regexp {^ant(buf|load)\d+$} $name]} { return "antenna buffers" }

    if {[is_buffer $master] && [dict exists $clock_nets [[$inst getFirstInput] getNet]]} {
        return "clock tree"
    }
    if {[regexp {^(load_slew|max_cap|max_length|fanout)\d+$} $name]} { return "slew and load" }
    if {[regexp {^rebuffer\d+$} $name] && [stage_number $born] < 6} { return "placement buffers" }
    if {[regexp {^(rebuffer|split|clone)\d+$} $name]} { return "setup repair" }
    if {[regexp {^remap\d+$} $name]} { return "rebuilt logic" }
    if {[regexp {^_\d+_$} $name] || [string first . $name] >= 0} { return logic }
    return other
}

# STAGES
set born [dict create]
set tally [dict create]
set usage [dict create]
set origin [dict create]
set examples [dict create]
foreach stage $stages {
    read_db $layout_dir/$stage.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets [clock_nets $block]
    foreach kind [concat $kinds $physical] {
        dict set tally $stage $kind [list 0 0.0]
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {![dict exists $born $name]} {
            dict set born $name $stage
        }
        set kind [kind_of $inst [dict get $born $name] $nets]
        lassign [dict get $tally $stage $kind] count area
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        dict set tally $stage $kind [list [incr count] $area]
        if {$kind eq "other" && (![dict exists $examples $stage] || [llength [dict get $examples $stage]] < 5)} {
            dict lappend examples $stage "$name ([$master getName])"
        }
        if {$stage eq [lindex $stages end] && $kind ni $physical} {
            dict incr origin "$kind,[dict get $born $name]"
        }
    }

    # The floorplan counts cells and macros over the core, without taps.
    # Sign-off adds the taps. Rows leave out the macros and their halos.
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
    }
    set cells 0.0
    foreach kind $kinds {
        set cells [expr {$cells + [lindex [dict get $tally $stage $kind] 1]}]
    }
    set taps [lindex [dict get $tally $stage taps] 1]
    set macros [lindex [dict get $tally $stage macros] 1]
    dict set usage $stage [list \
        [expr {100 * ($cells + $macros) / $core_area}] \
        [expr {100 * ($cells + $taps + $macros) / $core_area}] \
        [expr {100 * ($cells + $taps) / $row_area}]]
    ord::clear
}

# TABLES
proc heading {title stages} {
    puts "\n$title"
    set line [format %-18s kind]
    foreach stage $stages {
        append line [format " %12s" [regsub {^\d+_} $stage {}]]
    }
    puts $line
}

proc row {label values format} {
    set line [format %-18s $label]
    foreach value $values {
        append line [format " %12s" [format $format $value]]
    }
    puts $line
}

foreach {title field format} {"cells per kind" 0 %d "area per kind (um2)" 1 %.0f} {
    heading $title $stages
    foreach group [list $kinds $physical] {
        foreach kind $group {
            row $kind [lmap stage $stages { lindex [dict get $tally $stage $kind] $field }] $format
        }
        if {$group eq $kinds} {
            row "all cells" [lmap stage $stages {
                tcl::mathop::+ {*}[lmap kind $kinds { lindex [dict get $tally $stage $kind] $field }]
            }] $format
        }
    }
}

heading "utilization (%)" $stages
row "cells and macros" [lmap stage $stages { lindex [dict get $usage $stage] 0 }] %.2f
row "with taps" [lmap stage $stages { lindex [dict get $usage $stage] 1 }] %.2f
row "rows filled" [lmap stage $stages { lindex [dict get $usage $stage] 2 }] %.2f

heading "cells of [lindex $stages end] by the stage that first holds them" $stages
foreach kind $kinds {
    row $kind [lmap stage $stages {
        expr {[dict exists $origin "$kind,$stage"] ? [dict get $origin "$kind,$stage"] : 0}
    }] %d
}

dict for {stage names} $examples {
    puts "\nother in $stage: [join $names {, }]"
}
