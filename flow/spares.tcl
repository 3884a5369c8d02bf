set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SET
# One set holds what a small fix in this design is made of: NAND, NOR and
# AND-OR gates and XORs for the merge compares and control, a mux, inverters
# and buffers, flops with reset as in the slot fields, one without, and a
# clock gate for a new bank. The flop after the clock gate is clocked by
# it, and every other flop by the region's own clock.
set spare_set {
    nand2_1 2  nor2_1 2  nand3_1 1  nor3_1 1  a21oi_1 1  o21ai_1 1  a22oi_1 1
    xor2_1 2  mux2_1 1  inv_1 2  inv_2 1  buf_2 1  buf_4 1
    dfxtp_1 1  dfrtp_1 1  sdlclkp_4 1  dfrtp_1 1
}

# A set lies within this wire of the registers that it serves. An _1 NAND
# or inverter drives 300 um of met2 or met3 (about 55 fF) at about 0.8 ns
# of slew at the slow corner, half the library's limit.
set spare_wire 300.0

# REGISTERS
set registers [dict create]
foreach inst [$block getInsts] {
    if {![regexp {__s?e?df} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[regexp {^u_threads[./]g_group\\?\[(\d+)\\?\][./]} $name -> group]} {
        set region group$group
    } elseif {[regexp {^u_(threads|regs|probe|report|ahb)[./]} $name -> unit]} {
        set region [string map {threads hub} $unit]
    } else {
        continue
    }
    set box [$inst getBBox]
    dict lappend registers $region [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# NORTH PORT REGISTERS
# The registers that drive the trace and cross-trigger outputs, found from
# each port back through the single-input cells, the port buffers among
# them. A port that reaches logic or an input instead stops the stage,
# since the region would then lose a register without notice.
proc port_register {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[$driver findITerm CLK] ne "NULL"} {
            return $driver
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set port_registers [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(trace_|xtrig_)} [$bterm getName]]} continue
    set register [port_register [$bterm getNet]]
    if {$register eq ""} {
        error "spares: no register behind output [$bterm getName]"
    }
    dict set port_registers $register 1
}
if {[dict size $port_registers] == 0} {
    error "spares: no trace_ or xtrig_ output ports"
}
foreach register [dict keys $port_registers] {
    set box [$register getBBox]
    dict lappend registers north_ports [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts "spares: [dict size $port_registers] registers behind the trace and cross-trigger outputs"

# TARGETS
proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# The registers of a region are cut in two along the strip where the
# spread in x of the two parts is least. A single set between two parts
# more than two short wires apart would be more than a short wire from one
# of them, so each part then gets a set of its own.
proc spare_targets {points wire} {
    set points [lsort -real -index 0 $points]
    set count [llength $points]
    set total 0.0
    set squares 0.0
    foreach point $points {
        set x [lindex $point 0]
        set total [expr {$total + $x}]
        set squares [expr {$squares + $x * $x}]
    }
    set best 1
    set best_cost ""
    set sum 0.0
    for {set cut 1} {$cut < $count} {incr cut} {
        set sum [expr {$sum + [lindex $points $cut-1 0]}]
        set cost [expr {$squares - $sum ** 2 / $cut - ($total - $sum) ** 2 / ($count - $cut)}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best $cut
            set best_cost $cost
        }
    }
    if {$count > 1} {
        set west [centroid [lrange $points 0 $best-1]]
        set east [centroid [lrange $points $best end]]
        if {[lindex $east 0] - [lindex $west 0] > 2 * $wire} {
            return [list west {*}$west east {*}$east]
        }
    }
    return [list "" {*}[centroid $points]]
}

set core_clock [[$block findBTerm clk] getNet]
set bus_clock [[$block findBTerm hclk] getNet]
set sets {}
foreach region {group0 group1 group2 group3 group4 group5 hub regs probe report ahb north_ports} {
    if {![dict exists $registers $region]} {
        error "spares: no registers found for $region"
    }
    set clock [expr {$region eq "ahb" ? $bus_clock : $core_clock}]
    foreach {part x y} [spare_targets [dict get $registers $region] $spare_wire] {
        lappend sets [string trimright ${region}_$part _] $clock $x $y
    }
}

# The record FIFO has no registers of its own. Its set sits outside the
# macro edge that holds most of its signal pins, at their mean, and far
# enough out that the whole set clears the halo.
set fifo ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_record_fifo[./]} [$inst getName]]} {
        set fifo $inst
    }
}
if {$fifo eq ""} {
    error "spares: no record FIFO macro"
}
set fifo_box [$fifo getBBox]
set edge_pins [dict create]
foreach iterm [$fifo getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    set distances [list west [expr {$x - [$fifo_box xMin]}] east [expr {[$fifo_box xMax] - $x}] \
        south [expr {$y - [$fifo_box yMin]}] north [expr {[$fifo_box yMax] - $y}]]
    dict lappend edge_pins [lindex [lsort -stride 2 -index 1 -integer $distances] 0] [list $x $y]
}
set fifo_edge ""
dict for {edge pins} $edge_pins {
    if {$fifo_edge eq "" || [llength $pins] > [llength [dict get $edge_pins $fifo_edge]]} {
        set fifo_edge $edge
    }
}
lassign [centroid [dict get $edge_pins $fifo_edge]] x y
set clearance [expr {30.0 * $dbu}]
switch $fifo_edge {
    west { set x [expr {[$fifo_box xMin] - $clearance}] }
    east { set x [expr {[$fifo_box xMax] + $clearance}] }
    south { set y [expr {[$fifo_box yMin] - $clearance}] }
    north { set y [expr {[$fifo_box yMax] + $clearance}] }
}
lappend sets fifo $core_clock [expr {$x / $dbu}] [expr {$y / $dbu}]

# CELLS
# Each spare has a tie cell of its own beside it, as every other constant
# has after the tie repair. Its inputs take the low output, and a reset
# and the enable of the clock gate take the high one. A shut gate hid the
# clock from its flop, which then dropped out of the clock reports.
# Gates, ties and tie nets are dont_touch, the clock gate too, which the
# tree stage otherwise shrank to an sdlclkp_1. Flops are left free for the
# tree builder like every other register.
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set columns 6
set column_pitch [expr {round(14.0 * $dbu)}]
set spare_count 0
set spare_area 0.0
foreach {set_name clock target_x target_y} $sets {
    set kinds [dict create]
    set index 0
    foreach {cell count} $spare_set {
        set master [$db findMaster sky130_fd_sc_hd__$cell]
        set kind [regsub {_\d+$} $cell ""]
        for {set copy 0} {$copy < $count} {incr copy} {
            set number [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
            dict set kinds $kind [expr {$number + 1}]
            set inst [odb::dbInst_create $block $master spare_${set_name}_${kind}_$number]
            set tie [odb::dbInst_create $block $tie_master spare_${set_name}_tie_$index]
            set low [odb::dbNet_create $block spare_${set_name}_low_$index]
            [$tie findITerm LO] connect $low
            set tie_nets [list $low]
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                set pin [$mterm getName]
                if {$pin eq "CLK"} {
                    [$inst findITerm CLK] connect $clock
                } elseif {$pin in {RESET_B GATE}} {
                    set high [odb::dbNet_create $block spare_${set_name}_high_$index]
                    [$tie findITerm HI] connect $high
                    [$inst findITerm $pin] connect $high
                    lappend tie_nets $high
                } else {
                    [$inst findITerm $pin] connect $low
                }
            }
            if {[string match sdlclkp* $cell]} {
                set clock [odb::dbNet_create $block spare_${set_name}_gated_clock]
                [$inst findITerm GCLK] connect $clock
            }
            if {![regexp {^df} $cell]} {
                $inst setDoNotTouch 1
            }
            $tie setDoNotTouch 1
            foreach net $tie_nets {
                $net setDoNotTouch 1
            }

            # Six pairs to a row, every other row, around the target
            set x [expr {round($target_x * $dbu) + ($index % $columns - $columns / 2) * $column_pitch}]
            set y [expr {round($target_y * $dbu) + ($index / $columns - 2) * 2 * $row_height}]
            set x [expr {max([$core xMin], min([$core xMax] - 2 * $column_pitch, $x))}]
            set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
            $inst setLocation $x $y
            $tie setLocation [expr {$x + [$master getWidth]}] $y
            $inst setPlacementStatus PLACED
            $tie setPlacementStatus PLACED

            incr spare_count
            set spare_area [expr {$spare_area + ([$master getWidth] * [$master getHeight]
                + [$tie_master getWidth] * [$tie_master getHeight]) / double($dbu * $dbu)}]
            incr index
        }
    }
    puts [format "spares: set %s of %d cells at (%.1f, %.1f) um" $set_name $index $target_x $target_y]
}
puts [format "spares: %d sets, %d cells and as many tie cells, %.0f um2" \
    [expr {[llength $sets] / 4}] $spare_count $spare_area]
