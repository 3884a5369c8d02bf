set input_db $::env(LAYOUT_DIR)/6_detail_place.odb
source flow/open.tcl
set layout_dir $::env(LAYOUT_DIR)
set block [ord::get_db_block]
source flow/stage.tcl

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CLOCK GATES
# Synthesis gives one gate to each enable, and the registers of one enable
# can spread over 2 mm of the strip, so the tree behind such a gate was as
# long as the one in front of it. Each gate is split into copies whose
# registers lie within 400 um of each other in both directions, and every
# gate is put at the centre of its registers. All copies share the enable
# and the test enable of the gate. Split along the strip alone, a copy
# could serve registers over the full height of the core, and such copies
# took three levels behind the gate (1.3 to 1.5 ns from its clock pin at
# ss). With sharp edges at the hub tree's sinks these branches set the
# latest register (6.00 against 5.56 ns at the tree stage).
proc split_by_span {sinks span} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width <= $span && $height <= $span} {
        return [list $sinks]
    }

    # Halve the longer side of the box
    set axis [expr {$width >= $height ? 0 : 1}]
    set values [expr {$axis ? $ys : $xs}]
    set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
    set low {}
    set high {}
    foreach sink $sinks {
        if {[lindex $sink $axis] < $middle} {
            lappend low $sink
        } else {
            lappend high $sink
        }
    }
    return [concat [split_by_span $low $span] [split_by_span $high $span]]
}

set gate_span 400.0
set gate_copies 0
set port_gates 0
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach gate [$block getInsts] {
    if {![string match *__sdlclkp_* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list [microns $x] [microns $y] $iterm]
        }
    }
    # A gate in an SRAM wrapper clocks one port of its macro. Its only sink
    # lies inside the macro's outline, so it keeps the place that global
    # placement gave it beside the macro.
    set macro_sinks 0
    foreach sink $sinks {
        if {[[[[lindex $sink 2] getInst] getMaster] isBlock]} {
            incr macro_sinks
        }
    }
    if {$macro_sinks > 0 && $macro_sinks == [llength $sinks]} {
        incr port_gates
        continue
    }
    set groups [split_by_span $sinks $gate_span]

    set copy 0
    foreach group $groups {
        if {$copy == 0} {
            set target $gate
        } else {
            set target [odb::dbInst_create $block $gate_master "[$gate getName]_copy$copy"]
            foreach pin {CLK GATE SCE} {
                [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$copy"]
            [$target findITerm GCLK] connect $copy_net
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr gate_copies
        }
        set xs [lmap sink $group { lindex $sink 0 }]
        set ys [lmap sink $group { lindex $sink 1 }]
        set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $target setLocation [expr {round($centre_x * [$block getDbUnitsPerMicron])}] \
            [expr {round($centre_y * [$block getDbUnitsPerMicron])}]
        $target setPlacementStatus PLACED
        incr copy
    }
}
puts "cts: $gate_copies clock gate copies for registers more than $gate_span um apart; $port_gates SRAM port gates left in place"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# CLK TRUNK
# The trunk runs east from the clk pin along the middle of the strip to
# the hub under the record FIFO, then turns south to the mean height of
# the registers, where the hub tree starts. Ending at the pin's height, it
# left the tree's root 420 um further south, and that jog cost 0.5 ns at
# ss. Its first buffer stands at the pin, and the others divide the way
# into stages of at most 800 um, which a clkbuf_16 drives on the
# double-width rule with little wire delay.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set trunk_y [microns [expr {([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_record_fifo* [$inst getName]]} {
        set fifo_box [$inst getBBox]
    }
}
set hub_x [microns [expr {([$fifo_box xMin] + [$fifo_box xMax]) / 2}]]
set pin_x [expr {[microns [[$clock_pin getBBox] xMax]] + 15.0}]

set register_y 0.0
set registers 0
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [$clock getAvgXY] found x y
    set register_y [expr {$register_y + [microns $y]}]
    incr registers
}
set hub_y [expr {$register_y / $registers}]

set turn [expr {abs($trunk_y - $hub_y)}]
set length [expr {$hub_x - $pin_x + $turn}]
set trunk_stages [expr {int(ceil($length / 800.0))}]
set trunk_buffers {}
for {set stage 0} {$stage <= $trunk_stages} {incr stage} {
    set way [expr {$stage * $length / $trunk_stages}]
    if {$way <= $turn} {
        set location [list $hub_x [expr {$hub_y + ($trunk_y > $hub_y ? $way : -$way)}]]
    } else {
        set location [list [expr {$hub_x - ($way - $turn)}] $trunk_y]
    }
    lappend trunk_buffers [insert_buffer -net clk -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
        -location $location -buffer_name clock_trunk -net_name clock_trunk]
}
set hub_buffer [lindex $trunk_buffers 0]
set clock_nets [list clk]
foreach buffer [lrange $trunk_buffers 1 end] {
    lappend clock_nets [[[$buffer findITerm X] getNet] getName]
}
puts [format "cts: %d trunk buffers from the clk pin to the hub at %.0f %.0f um" [llength $trunk_buffers] $hub_x $hub_y]

set hub_net [[[$hub_buffer findITerm X] getNet] getName]

# The trunk is the one long clock wire, so it gets twice the width and
# spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net_name $clock_nets {
    assign_ndr -ndr clock_trunk -net $net_name
}

# HUB DISTRIBUTION
# The hub net fans out through a planned H-tree of clkbuf_16 to leaf taps,
# each of which drives the clock gates, SRAM port gates and ungated
# registers of its own tile. The tree covers the box of those sinks,
# centred on the hub, and halves it along the strip first and then in
# both directions at once, so that every leaf lies the same number of
# stages and the same wire from the hub. Branches without a sink are left
# out. The cells are placed here, fixed and kept out of repair, and the
# tree builder only makes the local trees below the taps.
set hub_sinks {}
foreach iterm [[$block findNet $hub_net] getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend hub_sinks [list [microns $x] [microns $y] $iterm]
    }
}
set sink_xs [lmap sink $hub_sinks { lindex $sink 0 }]
set sink_ys [lmap sink $hub_sinks { lindex $sink 1 }]
set half_width [expr {max($hub_x - [tcl::mathfunc::min {*}$sink_xs], [tcl::mathfunc::max {*}$sink_xs] - $hub_x)}]
set half_height [expr {max($hub_y - [tcl::mathfunc::min {*}$sink_ys], [tcl::mathfunc::max {*}$sink_ys] - $hub_y)}]

# Splits of each level, along x alone or along both axes, and the stages
# of each arm
set hub_levels {x x xy xy}
set hub_stages {2 1 1 1}
set tree_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set tree_cells {}
set tap_nets {}

# Spare clock gates are dont_touch, and are let go while their pin moves.
proc move_pin {iterm net} {
    set cell [$iterm getInst]
    set held [$cell isDoNotTouch]
    $cell setDoNotTouch false
    $iterm disconnect
    $iterm connect $net
    $cell setDoNotTouch $held
}

# Places a clkbuf_16 of the tree, driven by a net, and returns its own
# net. A net never takes the name of a cell, which a Verilog netlist
# cannot hold.
proc tree_cell {net x y name} {
    global block tree_master tree_cells
    set units [$block getDbUnitsPerMicron]
    set cell [odb::dbInst_create $block $tree_master $name]
    $cell setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$cell findITerm X] connect $output
    lappend tree_cells $cell
    return $output
}

# Each arm from a branch point to a child has a driver of its own at the
# branch point, and evenly spaced repeaters along it, first along x and
# then along y.
proc tree_arm {net level x y child_x child_y} {
    global tree_cells hub_stages
    set along_x [expr {$child_x - $x}]
    set along_y [expr {$child_y - $y}]
    set length [expr {abs($along_x) + abs($along_y)}]
    set segments [lindex $hub_stages [expr {$level - 1}]]
    for {set segment 0} {$segment < $segments} {incr segment} {
        set way [expr {$segment * $length / $segments}]
        if {$way <= abs($along_x)} {
            set at_x [expr {$x + ($along_x < 0 ? -$way : $way)}]
            set at_y $y
        } else {
            set at_x $child_x
            set at_y [expr {$y + ($along_y < 0 ? -1 : 1) * ($way - abs($along_x))}]
        }
        set net [tree_cell $net $at_x $at_y "clock_hub_${level}_[llength $tree_cells]"]
    }
    return $net
}

proc tree_branch {net level centre_x centre_y width height sinks} {
    global block tree_cells tap_nets hub_levels
    if {$level == [llength $hub_levels]} {
        set tap_net [tree_cell $net $centre_x $centre_y "clock_tap_[llength $tap_nets]"]
        foreach sink $sinks {
            move_pin [lindex $sink 2] $tap_net
        }
        lappend tap_nets [$tap_net getName]
        return
    }
    set split [lindex $hub_levels $level]
    set x_parts [expr {[string match *x* $split] ? 2 : 1}]
    set y_parts [expr {[string match *y* $split] ? 2 : 1}]
    set child_width [expr {$width / $x_parts}]
    set child_height [expr {$height / $y_parts}]
    for {set column 0} {$column < $x_parts} {incr column} {
        for {set row 0} {$row < $y_parts} {incr row} {
            set x0 [expr {$centre_x - $width / 2.0 + $column * $child_width}]
            set y0 [expr {$centre_y - $height / 2.0 + $row * $child_height}]
            set part {}
            foreach sink $sinks {
                lassign $sink x y
                set inside_x [expr {$x_parts == 1 || ($column == 0 ? $x < $x0 + $child_width : $x >= $x0)}]
                set inside_y [expr {$y_parts == 1 || ($row == 0 ? $y < $y0 + $child_height : $y >= $y0)}]
                if {$inside_x && $inside_y} {
                    lappend part $sink
                }
            }
            if {![llength $part]} continue
            set child_x [expr {$x0 + $child_width / 2.0}]
            set child_y [expr {$y0 + $child_height / 2.0}]
            set child_net [tree_arm $net [expr {$level + 1}] $centre_x $centre_y $child_x $child_y]
            tree_branch $child_net [expr {$level + 1}] $child_x $child_y $child_width $child_height $part
        }
    }
}
tree_branch [$block findNet $hub_net] 0 $hub_x $hub_y [expr {2 * $half_width}] [expr {2 * $half_height}] $hub_sinks
puts [format "cts: hub tree of %d cells over %.0f by %.0f um, %d taps, %d sinks" [llength $tree_cells] \
    [expr {2 * $half_width}] [expr {2 * $half_height}] [llength $tap_nets] [llength $hub_sinks]]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
# The arms along the strip get the trunk's rule.
foreach cell $tree_cells {
    $cell setPlacementStatus FIRM
    if {[regexp {^clock_hub_[12]_} [$cell getName]]} {
        assign_ndr -ndr clock_trunk -net [[[$cell findITerm X] getNet] getName]
    }
}
set_dont_touch [lmap cell $tree_cells { $cell getName }]
assign_ndr -ndr clock_trunk -net $hub_net

# TREES
# The nets behind the clock gates get their trees first. The taps follow,
# and each tap's tree then sees the delay behind its gates and balances
# them against its ungated registers. hclk comes last.
set buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $buffers -apply_ndr none {*}$tree_options
clock_tree_synthesis -clk_nets $tap_nets -buf_list sky130_fd_sc_hd__clkbuf_16 -apply_ndr none \
    {*}$tree_options {*}$hub_tree_options
clock_tree_synthesis -clk_nets hclk -buf_list sky130_fd_sc_hd__clkbuf_16 \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -distance_between_buffers 400 -apply_ndr root_only \
    {*}$tree_options {*}$hub_tree_options
report_cts

# LEAF BALANCE
# A tap whose tiles hold only ungated registers has no clock gate to wait
# for, and its registers came up to 1.4 ns ahead of the rest. Each tap's
# registers are timed at ss, and a tap whose midway arrival lies more than
# half a stage ahead of the latest tap gets a clkbuf_16 at its root, round
# by round, so that every tap is centred within half a stage.
proc clock_sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *__sdlclkp_* $master]} {
            lappend pins {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
        } elseif {[$inst findITerm X] ne "NULL"} {
            lappend pins {*}[clock_sinks [[$inst findITerm X] getNet]]
        } else {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

proc tap_middles {} {
    global block tap_nets
    estimate_parasitics -placement
    set middles [dict create]
    foreach tap $tap_nets {
        set arrivals {}
        foreach pin [clock_sinks [$block findNet $tap]] {
            set arrival [get_property [get_pins $pin] arrival_max_rise]
            if {[string is double -strict $arrival]} {
                lappend arrivals $arrival
            }
        }
        dict set middles $tap [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
    }
    return $middles
}

# The first pads are taken to add 0.25 ns, and each later round uses what
# the pads of the round before added on average.
set middles [tap_middles]
set centre [tcl::mathfunc::max {*}[dict values $middles]]
set pad_delay 0.25
set padded_taps 0
for {set round 1} {$round <= 6} {incr round} {
    set padded {}
    dict for {tap middle} $middles {
        if {$centre - $middle > $pad_delay / 2} {
            set tap_net [$block findNet $tap]
            set name "clock_pad_[incr padded_taps]"
            set pad [odb::dbInst_create $block $tree_master $name]
            set pad_net [odb::dbNet_create $block ${name}_clk]
            $pad_net setSigType CLOCK
            foreach iterm [$tap_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    $pad setLocation {*}[[$iterm getInst] getLocation]
                } else {
                    move_pin $iterm $pad_net
                }
            }
            $pad setPlacementStatus PLACED
            [$pad findITerm A] connect $tap_net
            [$pad findITerm X] connect $pad_net
            lappend padded $tap
        }
    }
    if {![llength $padded]} break
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    set before $middles
    set middles [tap_middles]
    set added 0.0
    foreach tap $padded {
        set added [expr {$added + [dict get $middles $tap] - [dict get $before $tap]}]
    }
    set pad_delay [expr {$added / [llength $padded]}]
    set values [dict values $middles]
    puts [format "cts: leaf balance round %d, %d taps padded by %.3f ns, taps centred %.3f to %.3f ns against %.3f" \
        $round [llength $padded] $pad_delay [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $centre]
}

# LEAF DRIVERS
# Inside a tap the tree builder left its branches up to 0.4 ns apart. Each
# cell that drives registers alone, a leaf buffer or a clock gate without a
# tree behind it, is timed at ss by its latest register. Where that comes
# more than leaf_window before the block's latest register, the cell gets
# a clkbuf_2 at its clock input, round by round. A cell that clocks an SRAM
# port is padded by another rule, below.
proc leaf_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            set output [$inst findITerm GCLK]
        }
        if {$output eq "NULL"} continue
        set below [leaf_drivers [$output getNet]]
        if {[llength $below]} {
            lappend drivers {*}$below
        } else {
            lappend drivers $inst
        }
    }
    return $drivers
}

proc clocks_macro {driver} {
    set output [$driver findITerm X]
    if {$output eq "NULL"} {
        set output [$driver findITerm GCLK]
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

proc latest_register {driver} {
    set output [$driver findITerm X]
    if {$output eq "NULL"} {
        set output [$driver findITerm GCLK]
    }
    set latest ""
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        if {[string is double -strict $arrival] && ($latest eq "" || $arrival > $latest)} {
            set latest $arrival
        }
    }
    return $latest
}

set pad_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
proc add_leaf_pad {driver} {
    global block pad_master leaf_pads
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
    }
    set pad_name "clock_leaf_pad_[incr leaf_pads]"
    set pad [odb::dbInst_create $block $pad_master $pad_name]
    set pad_net [odb::dbNet_create $block ${pad_name}_clk]
    $pad_net setSigType CLOCK
    $pad setLocation {*}[$driver getLocation]
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect [$input getNet]
    [$pad findITerm X] connect $pad_net
    move_pin $input $pad_net
}

proc sink_arrivals {driver kind} {
    set output [$driver findITerm X]
    if {$output eq "NULL"} {
        set output [$driver findITerm GCLK]
    }
    set arrivals {}
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock] != ($kind eq "macro")} continue
        set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend arrivals $arrival
        }
    }
    return $arrivals
}

set drivers {}
set macro_drivers {}
foreach tap $tap_nets {
    foreach driver [leaf_drivers [$block findNet $tap]] {
        if {[clocks_macro $driver]} {
            lappend macro_drivers $driver
        } else {
            lappend drivers $driver
        }
    }
}
estimate_parasitics -placement
set latest [dict create]
foreach driver $drivers {
    dict set latest [$driver getName] [latest_register $driver]
}
set block_latest [tcl::mathfunc::max {*}[dict values $latest]]
set leaf_window 0.25
set leaf_pads 0
for {set round 1} {$round <= 3} {incr round} {
    set padded {}
    foreach driver $drivers {
        set name [$driver getName]
        if {$block_latest - [dict get $latest $name] <= $leaf_window} continue
        add_leaf_pad $driver
        lappend padded $driver
    }
    if {![llength $padded]} break
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    estimate_parasitics -placement
    set added 0.0
    foreach driver $padded {
        set name [$driver getName]
        set before [dict get $latest $name]
        dict set latest $name [latest_register $driver]
        set added [expr {$added + [dict get $latest $name] - $before}]
    }
    foreach driver $drivers {
        dict set latest [$driver getName] [latest_register $driver]
    }
    set values [dict values $latest]
    puts [format "cts: leaf driver round %d, %d drivers padded by %.3f ns, latest registers %.3f to %.3f ns" \
        $round [llength $padded] [expr {$added / [llength $padded]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# SRAM PORT DRIVERS
# An SRAM port's read data leaves after the falling edge and has half a
# cycle to its registers, so a pad at its clock costs that path's setup
# directly. Such a driver is padded only when its macro pin comes more
# than macro_window before the mean of the registers, against the 0.25 ns
# that make clock_report allows either side of it.
set register_arrivals {}
foreach driver $drivers {
    lappend register_arrivals {*}[sink_arrivals $driver register]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set macro_window 0.15
set macro_padded 0
foreach driver $macro_drivers {
    set pin_arrival [tcl::mathfunc::min {*}[sink_arrivals $driver macro]]
    if {$register_mean - $pin_arrival <= $macro_window} continue
    add_leaf_pad $driver
    incr macro_padded
}
if {$macro_padded} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    estimate_parasitics -placement
}
set offsets {}
foreach driver $macro_drivers {
    foreach arrival [sink_arrivals $driver macro] {
        lappend offsets [expr {$arrival - $register_mean}]
    }
}
puts [format "cts: %d of %d SRAM port drivers padded, macro pins %+.3f to %+.3f ns against the register mean of %.3f ns" \
    $macro_padded [llength $macro_drivers] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $register_mean]

# CLOCK BUFFERS
# Balancing the hub tree against the gated branches resizes the buffers of
# those branches, and it takes the library's plain buffers for that
# (buf_8, buf_12 and buf_16). Each goes back to the clock buffer of at
# least its drive, whose rise and fall are matched.
set clock_buffers {
    sky130_fd_sc_hd__buf_8  sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__clkbuf_16
}
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_* [$inst getName]] && [dict exists $clock_buffers $master]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $clock_buffers $master]]
        incr swapped
    }
}
puts "cts: $swapped tree buffers back to clock buffers"

# LEGALIZE
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# TIMING AFTER THE TREE
# Port budgets follow the mean arrival of the tree, which the constraints
# only find once this flag is set.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin 0.1 {*}$hold_options
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage_timing cts

# SAVE
write_db $layout_dir/7_cts.odb
write_def $layout_dir/7_cts.def
