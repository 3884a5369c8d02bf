set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source flow/reset_net.tcl

# CORE RESET TREE
# The core reset release reaches every register of the clk domain along
# the strip. Left to repair, it became a chain of up to 20 buffers, and
# placement left the synchronizer's two stages 2 mm apart. Here the
# synchronizer and its bypass mux sit at the middle of the reset pins, and
# a tree of five levels fans out from a root buffer beside them. Each level
# cuts the core into a grid of tiles and drives the loads in each tile from
# buffers of its own, each with at most the given number of loads, on the
# load nearest to the middle of the loads. The tree is left out of repair,
# so its nets keep this shape.
set tree_levels {
    leaf   buf_8  32 8 40
    branch buf_16 16 4 8
    trunk  buf_16 4  2 8
    half   buf_16 2  1 8
}
set root_net [reset_sync_net u_core_reset_sync]
$root_net setDoNotTouch 0
set core [$block getCoreArea]

# Point of a pin for the tree: the middle of its cell. Nets take the name
# of their buffer with _net after it, since sign-off's parasitics lost the
# nets that had the very name of their driver.
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Drives the loads in each tile of a grid over the core from a buffer of
# its own, in groups of at most max_loads cut along the strip, and returns
# the inputs of the new buffers.
proc drive_tiles {loads columns rows master level max_loads} {
    global block db core tree
    set tiles [dict create]
    foreach load $loads {
        lassign [pin_point $load] x y
        set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) * $columns / [$core dx]))}]
        set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) * $rows / [$core dy]))}]
        dict lappend tiles [list $column $row] [list $x $y $load]
    }

    set inputs {}
    dict for {tile members} [lsort -stride 2 -dictionary $tiles] {
        set members [lsort -integer -index 0 $members]
        set groups [expr {([llength $members] + $max_loads - 1) / $max_loads}]
        set size [expr {([llength $members] + $groups - 1) / $groups}]
        for {set first 0} {$first < [llength $members]} {incr first $size} {
            set group [lrange $members $first [expr {$first + $size - 1}]]
            set sum_x 0
            set sum_y 0
            foreach member $group {
                incr sum_x [lindex $member 0]
                incr sum_y [lindex $member 1]
            }
            set middle_x [expr {$sum_x / [llength $group]}]
            set middle_y [expr {$sum_y / [llength $group]}]
            set best ""
            foreach member $group {
                lassign $member x y
                set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $x $y]
                    set best_distance $distance
                }
            }

            set name "reset_tree_${level}_[llength $inputs]"
            set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] $name]
            set net [odb::dbNet_create $block "${name}_net"]
            [$buffer findITerm X] connect $net
            foreach member $group {
                set load [lindex $member 2]
                $load disconnect
                $load connect $net
            }
            $buffer setLocation [lindex $best 0] [lindex $best 1]
            $buffer setPlacementStatus PLACED
            lappend tree $buffer $net
            lappend inputs [$buffer findITerm A]
        }
    }
    return $inputs
}

# LEVELS
set tree {}
set loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
set sinks $loads
set counts {}
foreach {level master columns rows max_loads} $tree_levels {
    set loads [drive_tiles $loads $columns $rows $master $level $max_loads]
    lappend counts [llength $loads] $level
}

# ROOT
# The root buffer, the synchronizer and its mux go to the reset pin
# nearest to the middle of the level below the root.
set sum_x 0
set sum_y 0
foreach load $loads {
    lassign [pin_point $load] x y
    incr sum_x $x
    incr sum_y $y
}
set middle_x [expr {$sum_x / [llength $loads]}]
set middle_y [expr {$sum_y / [llength $loads]}]
set best ""
foreach sink $sinks {
    lassign [pin_point $sink] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$best eq "" || $distance < $best_distance} {
        set root_point [list $x $y]
        set best $distance
        set best_distance $distance
    }
}

foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set mux [$iterm getInst]
    }
}
set moved [list $mux]
foreach inst [$block getInsts] {
    if {[string match u_core_reset_sync.stage* [$inst getName]]} {
        lappend moved $inst
    }
}
foreach inst $moved {
    $inst setLocation {*}$root_point
}

set root [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_16] reset_tree_root]
set root_output [odb::dbNet_create $block reset_tree_root_net]
[$root findITerm A] connect $root_net
[$root findITerm X] connect $root_output
foreach load $loads {
    $load disconnect
    $load connect $root_output
}
$root setLocation {*}$root_point
$root setPlacementStatus PLACED
lappend tree $root $root_output $root_net
foreach object $tree {
    $object setDoNotTouch 1
}

puts [format "reset_tree: %d reset pins, buffers by level: %s, root at %.0f %.0f um" \
    [llength $sinks] [join [lreverse $counts]] [expr {[lindex $root_point 0] / double($dbu)}] \
    [expr {[lindex $root_point 1] / double($dbu)}]]
