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

# TREES
# The nets behind the clock gates get their trees first. The hub net and
# hclk follow in a second call, which then sees the delay behind each gate and
# balances the gated branches against the free ones. Given all at once, the
# gated branches came out up to 1.5 ns late.
set buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $buffers -apply_ndr none {*}$tree_options

# The hub tree spans the strip, 2.3 mm each way from the hub, and its
# latest register came 6.5 to 7.8 ns after the pin at ss on five placements
# of release 1.5, against the budget of 6.3 ns. Its clkbuf_8 stages took
# 0.46 to 0.50 ns each on the latest branch, against 0.2 to 0.35 ns for a
# clkbuf_16, and some of its cells stood 600 um apart. It is built from
# clkbuf_16 alone, with no two cells more than 400 um apart, about half of
# what a clkbuf_16 drives in 0.5 ns; the latest register then came at 5.90
# to 5.98 ns on three placements.
clock_tree_synthesis -clk_nets [list $hub_net hclk] -buf_list sky130_fd_sc_hd__clkbuf_16 \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -distance_between_buffers 400 -apply_ndr root_only \
    {*}$tree_options {*}$hub_tree_options
report_cts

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
