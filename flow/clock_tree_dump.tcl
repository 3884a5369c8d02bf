set input_db $::env(CLOCK_DB)
if {![file exists $input_db]} {
    error "clock_tree_dump: no database $input_db"
}
read_db $input_db
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
    return [format %.2f [expr {$value / $::dbu}]]
}

proc is_buffer {inst} {
    return [regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]
}

# Loads of a net, leaving out antenna diodes and the buffers that antenna
# repair hangs on a net without an output, since neither passes the clock on.
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match *__diode_* [[$inst getMaster] getName]]} continue
        if {[is_buffer $inst] && [[$inst findITerm X] getNet] eq "NULL"} continue
        lappend loads $iterm
    }
    return $loads
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [location [$iterm getInst]]
    }
    return [list [microns $x] [microns $y]]
}

# TRUNK
# The chain of single buffers from the clk pin ends at the buffer whose
# output fans out, which is the root of the hub tree. The hub is the last
# trunk buffer on the way, and the root is the buffer behind it unless the
# tree was built straight on the hub net.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "clock_tree_dump: no clk port with a net in $input_db"
}
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_xy [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
set chain {}
set net [$clock_port getNet]
while {1} {
    set loads [clock_loads $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} break
    set inst [[lindex $loads 0] getInst]
    lappend chain $inst
    set net [[$inst findITerm X] getNet]
}
set hub ""
foreach inst $chain {
    if {[string match clock_trunk* [$inst getName]]} {
        set hub $inst
    }
}
if {$hub eq ""} {
    error "clock_tree_dump: no clock_trunk buffer between the clk pin and the first net that fans out ([$net getName])"
}
set root [lindex $chain end]

# OUTLINES
set dump [open $::env(CLOCK_TREE_DUMP) w]
puts $dump "database $input_db"
set core [$block getCoreArea]
puts $dump "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $dump "macro [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# TRUNK AND HUB
set parent_xy $pin_xy
foreach inst [lrange $chain 0 end-1] {
    set xy [location $inst]
    puts $dump [join [list trunk {*}$xy {*}$parent_xy [$inst getName]]]
    set parent_xy $xy
}
puts $dump [join [list hub {*}[location $hub] [$hub getName]]]

# HUB TREE
# A sink takes the level of the buffer that drives it, with the root at
# level 1.
set queue [list [list $root 1 $parent_xy]]
set buffers {}
set sinks {}
for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] inst level parent_xy
    set xy [location $inst]
    puts $dump [join [list buffer $level {*}$xy {*}$parent_xy [$inst getName] [[$inst getMaster] getName]]]
    dict incr buffers $level
    foreach iterm [clock_loads [[$inst findITerm X] getNet]] {
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[is_buffer $load]} {
            lappend queue [list $load [expr {$level + 1}] $xy]
            continue
        }
        if {[$master isBlock]} {
            set kind macro
        } elseif {[string match *__sdlclkp_* [$master getName]]} {
            set kind gate
        } else {
            set kind register
        }
        puts $dump [join [list sink $level {*}[pin_location $iterm] {*}$xy $kind [$load getName]/[[$iterm getMTerm] getName]]]
        dict incr sinks $level
    }
}
close $dump

if {![dict size $sinks]} {
    file delete $::env(CLOCK_TREE_DUMP)
    error "clock_tree_dump: the tree under [$root getName] reaches no sink"
}

# SUMMARY
proc by_level {counts} {
    set text {}
    foreach level [lsort -integer [dict keys $counts]] {
        lappend text "$level:[dict get $counts $level]"
    }
    return [join $text " "]
}
puts [format "clock_tree: root %s, %d buffers by level %s, %d sinks by level %s" [$root getName] \
    [tcl::mathop::+ {*}[dict values $buffers]] [by_level $buffers] \
    [tcl::mathop::+ {*}[dict values $sinks]] [by_level $sinks]]
