source flow/open.tcl
set layout_dir $::env(LAYOUT_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    if {[$lib findSite unithd] ne "NULL"} {
        set site [$lib findSite unithd]
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# CELL AREA AFTER SCAN REPLACEMENT
# Each flop is counted at the size of its muxed-D twin, which the scan step
# puts in later.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set twin_name [regsub {__(e?df)} [$master getName] {__s\1}]
    if {$twin_name ne [$master getName] && [$db findMaster $twin_name] ne "NULL"} {
        set master [$db findMaster $twin_name]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# OUTLINE
# The outline was fixed at the RTL freeze: 46% starting utilization of the
# scan-replaced cells and the macros at an aspect ratio of 4:1 gave a core
# of 10,193 sites by 431 rows (the specification's Floorplan section holds
# the derivation). It stays fixed, so that a netlist change after the
# freeze does not move the die; the utilization that it gives is printed.
set core_width [expr {10193 * $site_width}]
set core_height [expr {431 * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# Margins of 30 sites and 5 rows keep the tracks in step with the rows.
set margin_x [expr {30 * $site_width}]
set margin_y [expr {5 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: cells %.0f um2 (scan), macros %.0f um2, core %.1f x %.1f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

# TRACKS
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40
set_routing_layers -signal met1-met4 -clock met3-met4

# MACROS
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]

set microcode_master sky130_sram_1kbyte_1rw1r_32x256_8
set record_master sky130_sram_2kbyte_1rw1r_32x512_8
set north_row {}
foreach group {0 1 2} {
    lappend north_row [find_macro $microcode_master "group\\D{0,3}$group\\D.*u_microcode\[./\]"]
}
lappend north_row [find_macro $record_master {u_record_fifo[./]}]
foreach group {3 4 5} {
    lappend north_row [find_macro $microcode_master "group\\D{0,3}$group\\D.*u_microcode\[./\]"]
}
set history_west [find_macro $record_master {u_history_0[./]}]
set history_east [find_macro $record_master {u_history_1[./]}]

proc width_of {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc height_of {inst} {
    set master [$inst getMaster]
    return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The seven north macros share the width left over in eight equal channels,
# one at each end and one between each pair, so the FIFO lands at the middle.
set min_channel 50.0
set row_width 0.0
foreach inst $north_row {
    set row_width [expr {$row_width + [width_of $inst]}]
}
set channel [expr {floor(($core_width - $row_width) / 8.0 / $site_width) * $site_width}]
if {$channel < $min_channel} {
    error "floorplan: channels of $channel um between the north macros, under $min_channel um"
}

# SRAM tops sit 0.8 um above a multiple of 6.9 um, an offset at which these
# macros' pins have routed cleanly on sky130 where others overflowed.
set sram_grid 6.9
set sram_offset 0.8
set north_top [expr {floor(($core_top - $min_channel - $sram_offset) / $sram_grid) * $sram_grid + $sram_offset}]

set x [expr {$core_left + $channel}]
foreach inst $north_row {
    place_macro -macro_name [$inst getName] -orientation R0 -exact \
        -location [list $x [expr {$north_top - [height_of $inst]}]]
    set x [expr {$x + ceil([width_of $inst] / $site_width) * $site_width + $channel}]
}

# The history SRAMs turn their port 0 (din0 and dout0 on the south edge,
# addr0 and controls on the west edge) north into the rows and toward the
# hub: R180 at the west end, MX at the east end.
set history_height [height_of $history_west]
set south_top [expr {ceil(($core_bottom + $min_channel + $history_height - $sram_offset) / $sram_grid) * $sram_grid + $sram_offset}]
set south_bottom [expr {$south_top - $history_height}]
place_macro -macro_name [$history_west getName] -orientation R180 -exact \
    -location [list [expr {$core_left + $channel}] $south_bottom]
set east_left [expr {$core_right - $channel - ceil([width_of $history_east] / $site_width) * $site_width}]
place_macro -macro_name [$history_east getName] -orientation MX -exact \
    -location [list $east_left $south_bottom]

foreach inst [concat $north_row [list $history_west $history_east]] {
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows stop a few microns short of every macro edge, and soft blockages keep
# global placement out of the channels between north macros, whose mouths
# the wiring to port 1 needs.
set macro_halo 5.0
foreach left [lrange $north_row 0 end-1] right [lrange $north_row 1 end] {
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set x1 [expr {[$left_box xMax] / double($dbu)}]
    set x2 [expr {[$right_box xMin] / double($dbu)}]
    set y1 [expr {min([$left_box yMin], [$right_box yMin]) / double($dbu)}]
    set y2 [expr {max([$left_box yMax], [$right_box yMax]) / double($dbu)}]
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}

# DEAD ENDS
# Beside and under each history SRAM, and over the north row, the strip
# leads nowhere but to the outer edges, so every wire of a cell placed there
# crosses one of the narrow bands at the SRAMs' corners, where their port-0
# pins already meet their drivers. Global routing overflowed in those bands
# once such areas filled, so global placement keeps the logic between the
# history SRAMs and under the north row. The columns beside the two ends
# of the north row are dead ends too: the bus bridge settled in the west
# one, and its wires turned out past microcode 0's corner, the tightest
# area of the route. Taps and the fixed pin drivers stay, which a partial
# blockage would not allow.
set north_bottom $core_top
set north_top_edge $core_bottom
foreach inst $north_row {
    set north_bottom [expr {min($north_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    set north_top_edge [expr {max($north_top_edge, [[$inst getBBox] yMax] / double($dbu))}]
}
set west_edge [expr {[[$history_west getBBox] xMax] / double($dbu)}]
set east_edge [expr {[[$history_east getBBox] xMin] / double($dbu)}]
create_blockage -soft -region [list $core_left $core_bottom $west_edge $north_bottom]
create_blockage -soft -region [list $east_edge $core_bottom $core_right $north_bottom]
create_blockage -soft -region [list $core_left $north_top_edge $core_right $core_top]
set north_west [expr {[[[lindex $north_row 0] getBBox] xMin] / double($dbu)}]
set north_east [expr {[[[lindex $north_row end] getBBox] xMax] / double($dbu)}]
create_blockage -soft -region [list $core_left $north_bottom $north_west $north_top_edge]
create_blockage -soft -region [list $north_east $north_bottom $core_right $north_top_edge]

# TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SRAM PIN DRIVERS
# The address and mask pins allow 0.04 ns of slew, so the inv_16 that ends
# each such net is fixed outside the halo next to its pin, and neither it nor
# its output net may change later. Repair drives its input.
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set halo_dbu [expr {round($macro_halo * $dbu)}]

set row_pieces [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Fixes a cell on the free sites nearest to the wanted corner, within ten
# rows.
proc place_near {inst want_x want_y} {
    global row_pieces taken site_dbu row_dbu
    set cell_width [[$inst getMaster] getWidth]
    set best ""
    set best_cost 0
    dict for {row_y pieces} $row_pieces {
        set dy [expr {abs($row_y - $want_y)}]
        if {$dy > 10 * $row_dbu} continue
        set used [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
        foreach piece $pieces {
            lassign $piece piece_x1 piece_x2 orient
            set start [expr {max($piece_x1, min($piece_x2 - $cell_width, $want_x))}]
            set start [expr {$piece_x1 + (($start - $piece_x1) / $site_dbu) * $site_dbu}]
            for {set step 0} {$step < 400} {incr step} {
                set found 0
                foreach x [list [expr {$start + $step * $site_dbu}] [expr {$start - $step * $site_dbu}]] {
                    if {$x < $piece_x1 || $x + $cell_width > $piece_x2} continue
                    set free 1
                    foreach span $used {
                        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $cell_width} {
                            set free 0
                            break
                        }
                    }
                    if {!$free} continue
                    set cost [expr {$dy + abs($x - $want_x)}]
                    if {$best eq "" || $cost < $best_cost} {
                        set best [list $x $row_y $orient]
                        set best_cost $cost
                    }
                    set found 1
                    break
                }
                if {$found} break
            }
        }
    }
    if {$best eq ""} {
        error "floorplan: no free site near its pin for [$inst getName]"
    }
    lassign $best x y orient
    dict lappend taken $y [list $x [expr {$x + $cell_width}]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}

set drivers 0
set placed_drivers {}
foreach inst [$block getInsts] {
    if {![regexp {_drive$} [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set macro_pin ""
    foreach iterm [$output getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro_pin $iterm
        }
    }
    if {$macro_pin eq ""} {
        error "floorplan: [$inst getName] drives no macro pin"
    }
    set macro_box [[$macro_pin getInst] getBBox]
    set pin_box [$macro_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]

    # The driver goes just outside the macro edge that holds the pin.
    set distances [list \
        west [expr {$pin_x - [$macro_box xMin]}] east [expr {[$macro_box xMax] - $pin_x}] \
        south [expr {$pin_y - [$macro_box yMin]}] north [expr {[$macro_box yMax] - $pin_y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    switch $edge {
        west {
            set x [expr {[$macro_box xMin] - $halo_dbu - $width}]
            set y [expr {$pin_y - $row_dbu / 2}]
        }
        east {
            set x [expr {[$macro_box xMax] + $halo_dbu}]
            set y [expr {$pin_y - $row_dbu / 2}]
        }
        south {
            set x [expr {$pin_x - $width / 2}]
            set y [expr {[$macro_box yMin] - $halo_dbu - $row_dbu}]
        }
        north {
            set x [expr {$pin_x - $width / 2}]
            set y [expr {[$macro_box yMax] + $halo_dbu}]
        }
    }
    place_near $inst $x $y
    $output setDoNotTouch 1
    lappend placed_drivers $inst $edge
    incr drivers
}
puts "floorplan: $drivers SRAM pin drivers fixed at the pins"

# PIN DRIVER BUFFERS
# An inv_16 passes much of its input edge on to the pin, and repair holds
# that edge only to the 1.5 ns default. Address nets from the far side of
# the strip reached the drivers at about 1 ns and the pins at up to 0.25 ns.
# A buf_16 fixed beside each driver gives it a sharp edge whatever the wire
# ahead, and its own input is the one that repair buffers. Drivers with a
# tied input need none.
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_16]
set buffer_width [$buffer_master getWidth]
set buffers 0
foreach {inst edge} $placed_drivers {
    set input [$inst findITerm A]
    set net [$input getNet]
    set tied 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
            set tied 1
        }
    }
    if {$tied} continue

    set buffer [odb::dbInst_create $block $buffer_master "[$inst getName]_buffer"]
    set edge_net [odb::dbNet_create $block "[$inst getName]_input"]
    $inst setDoNotTouch 0
    $input disconnect
    $input connect $edge_net
    $inst setDoNotTouch 1
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $edge_net

    lassign [$inst getLocation] x y
    switch $edge {
        west { set x [expr {$x - $buffer_width}] }
        east { set x [expr {$x + [[$inst getMaster] getWidth]}] }
        south { set y [expr {$y - $row_dbu}] }
        north { set y [expr {$y + $row_dbu}] }
    }
    place_near $buffer $x $y
    $edge_net setDoNotTouch 1
    incr buffers
}
puts "floorplan: $buffers buffers fixed ahead of the SRAM pin drivers"

# PINS
# Every signal port keeps the edge, layer, position and shape that it had
# in release 1.3, because the top level is wired to those pins. The plan
# is generated from that layout and committed. The supply pins are made
# by the power grid script.
source flow/pin_plan.tcl
set plan [read_pin_plan flow/acu.pins]
if {[dict get $plan units] != $dbu} {
    error "floorplan: the pin plan has [dict get $plan units] units to the micron, the block $dbu"
}
set die [$block getDieArea]
if {[dict get $plan die] ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
    error "floorplan: the pin plan is for a die of [dict get $plan die], not this one"
}

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set unplanned {}
foreach name $ports {
    if {![dict exists $plan pins $name]} {
        lappend unplanned $name
    }
}
set absent {}
foreach name [dict keys [dict get $plan pins]] {
    if {$name ni $ports} {
        lappend absent $name
    }
}
if {[llength $unplanned] || [llength $absent]} {
    error "floorplan: [llength $unplanned] ports missing from the pin plan ([lrange $unplanned 0 4]),\
        [llength $absent] planned ports not in the netlist ([lrange $absent 0 4])"
}

# place_pin rounds half the pin length to the manufacturing grid, which
# made the 0.485 um met2 pins 0.49 um long and 2 nm past the die edge. A pin
# whose rectangle differs from the plan is drawn again from the plan.
set tech [$db getTech]
set redrawn 0
dict for {name pin} [dict get $plan pins] {
    lassign $pin edge layer x y x1 y1 x2 y2
    set left [expr {$x + $x1}]
    set bottom [expr {$y + $y1}]
    set right [expr {$x + $x2}]
    set top [expr {$y + $y2}]
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}]] \
        -pin_size [list [expr {($right - $left) / double($dbu)}] [expr {($top - $bottom) / double($dbu)}]]

    set bterm [$block findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq [list $left $bottom $right $top]} continue
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $left $bottom $right $top
    $bpin setPlacementStatus FIRM
    incr redrawn
}
puts "floorplan: [dict size [dict get $plan pins]] pins placed from the pin plan, $redrawn redrawn to its rectangle"

# SAVE
write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
