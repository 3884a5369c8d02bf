set ::clock_tree_built 1
set input_db $::env(ECO_START_DB)
source flow/open.tcl
set layout_dir $::env(LAYOUT_DIR)
source flow/stage.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BEFORE
extract_for_timing $layout_dir/12_xtrig_before
report_stage_timing xtrig_before

# HELPERS
proc kind_of {master_name} {
    regsub {_\d+$} [regsub {^sky130_fd_sc_hd__} $master_name ""] ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {__(clk)?inv_\d+$} [[$inst getMaster] getName]
}

proc is_flop {inst} {
    regexp {__s?e?df} [[$inst getMaster] getName]
}

# The port that a clock pin's net comes from through buffers and clock
# gates held open by a tie cell, or an empty string where any other cell
# lies between them.
proc tied_to {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match *__conb_1 [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    return [[$driver getMTerm] getName]
}

proc clock_source {net} {
    for {set step 0} {$step < 100} {incr step} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match *__sdlclkp_* [[$inst getMaster] getName]]
                && [tied_to [$inst findITerm GATE]] eq "HI" && [tied_to [$inst findITerm SCE]] eq "LO"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# CONE NETLIST
# Synthesis of the changed unit, mapped to the kinds that the spare sets
# hold: a cell list of master and pin connections, and the unit's ports.
set channel [open $::env(ECO_CONE)]
set text [read $channel]
close $channel
set cone [dict create]
foreach {match master name pins} [regexp -all -inline {(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
    set connections [dict create]
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
        dict set connections $pin [string trim [string trimleft [string trim $net] \\]]
    }
    dict set cone [string trimleft $name \\] [list $master $connections]
}
if {![dict size $cone]} {
    error "eco_xtrig: no cells in $::env(ECO_CONE)"
}
puts "eco_xtrig: cone of [dict size $cone] cells"

# Each cell belongs to the output bit whose nets it shares. Clock and
# reset are left out of the grouping.
set parent [dict create]
proc root {net} {
    while {[dict get $::parent $net] ne $net} {
        set net [dict get $::parent $net]
    }
    return $net
}
dict for {name cell} $cone {
    set nets {}
    dict for {pin net} [lindex $cell 1] {
        if {$net ni {clk rst_n}} {
            lappend nets $net
            if {![dict exists $parent $net]} {
                dict set parent $net $net
            }
        }
    }
    foreach net [lrange $nets 1 end] {
        dict set parent [root $net] [root [lindex $nets 0]]
    }
}
set bits 4
set bit_of [dict create]
for {set bit 0} {$bit < $bits} {incr bit} {
    foreach port [list "hit\[$bit\]" "pulse\[$bit\]"] {
        if {![dict exists $parent $port]} {
            error "eco_xtrig: port $port is not in the cone"
        }
        dict set bit_of [root $port] $bit
    }
}

# CROSS-TRIGGER REGISTERS
# Each output port is traced back through its buffers and inverter pairs to
# the register that drives it. The net on that register's D pin is the release's hit vector
# bit, which the cone takes as its input.
set registers {}
for {set bit 0} {$bit < $bits} {incr bit} {
    set port [$block findBTerm "xtrig_out\[$bit\]"]
    if {$port eq "NULL"} {
        error "eco_xtrig: no port xtrig_out\[$bit\]"
    }
    set net [$port getNet]
    set register ""
    set inversions 0
    for {set step 0} {$step < 20 && $register eq ""} {incr step} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[is_flop $inst]} {
            set register $inst
        } elseif {[is_buffer $inst] || [is_inverter $inst]} {
            incr inversions [is_inverter $inst]
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    if {$register eq "" || $inversions % 2} {
        error "eco_xtrig: no register drives xtrig_out\[$bit\] through buffers and inverter pairs"
    }
    lappend registers $register
    puts "eco_xtrig: xtrig_out\[$bit\] from [$register getName] at [center $register] um"
}

foreach register $registers {
    set endpoint [get_pins [$register getName]/D]
    set setup [lindex [find_timing_paths -to $endpoint -path_delay max -corner slow] 0]
    set hold [lindex [find_timing_paths -to $endpoint -path_delay min -corner fast] 0]
    puts [format "eco_xtrig: before, %-36s setup %.3f ns (slow), hold %.3f ns (fast)" [$register getName]/D \
        [expr {[$setup slack] * 1e9}] [expr {[$hold slack] * 1e9}]]
}

# RESET TREE
# The registers take their reset from one buffer tree. The new flops join
# it at the nearest of its nets.
set net [[[lindex $registers 0] findITerm RESET_B] getNet]
while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
}
set reset_root $net
set reset_nets {}
set queue [list $reset_root]
while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend reset_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            lappend queue [[$inst findITerm X] getNet]
        }
    }
}
foreach register $registers {
    if {[[$register findITerm RESET_B] getNet] ni $reset_nets} {
        error "eco_xtrig: [$register getName] is not reset from the tree of [$reset_root getName]"
    }
}
puts "eco_xtrig: reset tree under [$reset_root getName], [llength $reset_nets] nets"

proc nearest_reset_net {point} {
    set best ""
    set best_distance 1e12
    foreach net $::reset_nets {
        foreach iterm [$net getITerms] {
            set d [distance $point [center [$iterm getInst]]]
            if {$d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
    }
    return $best
}

# FREE SPARES
# A spare is a cell whose inputs all come from tie cells and whose output
# drives nothing. Flops must also be clocked from the clk tree, straight or
# through a spare clock gate that its tie holds open.
proc free_spares {} {
    set spares [dict create]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set inputs 0
        set free 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    if {$net eq "NULL" || [clock_source $net] ne "clk"} {
                        set free 0
                    }
                    continue
                }
                incr inputs
                set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
                if {$driver eq "" || ![string match *__conb_1 [[[$driver getInst] getMaster] getName]]} {
                    set free 0
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        set free 0
                    }
                }
            }
        }
        if {$free && $inputs > 0} {
            dict lappend spares [kind_of [$master getName]] $inst
        }
    }
    return $spares
}
set spares [free_spares]
dict for {kind insts} $spares {
    puts "eco_xtrig: [llength $insts] free spares of kind $kind"
}

# A kind that no near set holds spare can be built from a wider gate with
# its extra input held by the spare's own tie: an a22oi with B2 high is an
# a21oi, a nand3 with C high a nand2, a nor3 with C low a nor2. At equal
# distance the cell of the kind itself is taken.
set stand_ins {a21oi {a22oi {B2 HI}} nand2 {nand3 {C HI}} nor2 {nor3 {C LO}}}
set stand_in_penalty 20.0

proc take_spare {kind point {drive_weight 0.0}} {
    set choices [list $kind {}]
    if {[dict exists $::stand_ins $kind]} {
        lappend choices {*}[dict get $::stand_ins $kind]
    }
    set best ""
    set best_cost 1e12
    foreach {choice held} $choices {
        if {![dict exists $::spares $choice]} continue
        foreach inst [dict get $::spares $choice] {
            set cost [distance $point [center $inst]]
            if {$choice ne $kind} {
                set cost [expr {$cost + $::stand_in_penalty}]
            }
            if {$drive_weight > 0.0} {
                regexp {_(\d+)$} [[$inst getMaster] getName] -> drive
                set cost [expr {$cost + $drive_weight / $drive}]
            }
            if {$cost < $best_cost} {
                set best [list $inst $choice $held]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "eco_xtrig: no free spare of kind $kind"
    }
    lassign $best inst choice held
    dict set ::spares $choice [lsearch -all -inline -not -exact [dict get $::spares $choice] $inst]
    dict set ::held [$inst getName] $held
    dict set ::used_spares [$inst getName] $choice
    return $inst
}
set held [dict create]
set used_spares [dict create]

# ALLOCATION
# The flops of each bit take the free spare flops nearest to that bit's
# cross-trigger register. Its gates take the free spares of their kind
# nearest to those flops, one gate of every bit in turn, so that a kind
# that each set holds only once is shared out before any bit takes two.
proc bit_of_cell {name} {
    set nets [lsearch -all -inline -not -regexp [dict values [lindex [dict get $::cone $name] 1]] {^(clk|rst_n)$}]
    dict get $::bit_of [root [lindex $nets 0]]
}

set flops [dict create]
set gates [dict create]
foreach name [lsort [dict keys $cone]] {
    set master [lindex [dict get $cone $name] 0]
    if {[regexp {__s?e?df} $master]} {
        dict lappend flops [bit_of_cell $name] $name
    } else {
        dict lappend gates [bit_of_cell $name] $name
    }
}

proc use_spare {bit name point} {
    set spare [take_spare [kind_of [lindex [dict get $::cone $name] 0]] $point]
    dict set ::placed $name $spare
    puts [format "eco_xtrig: bit %d %-28s -> %-32s %s, %.0f um from the register" $bit $name \
        [$spare getName] [[$spare getMaster] getName] [distance [center [lindex $::registers $bit]] [center $spare]]]
    return $spare
}

global_route -start_incremental
set placed [dict create]
set anchors [dict create]
for {set bit 0} {$bit < $bits} {incr bit} {
    set x 0.0
    set y 0.0
    set names [dict get $flops $bit]
    foreach name $names {
        lassign [center [use_spare $bit $name [center [lindex $registers $bit]]]] fx fy
        set x [expr {$x + $fx / [llength $names]}]
        set y [expr {$y + $fy / [llength $names]}]
    }
    dict set anchors $bit [list $x $y]
}
for {set rank 0} {1} {incr rank} {
    set any 0
    for {set bit 0} {$bit < $bits} {incr bit} {
        set name [lindex [dict get $gates $bit] $rank]
        if {$name ne ""} {
            use_spare $bit $name [dict get $anchors $bit]
            set any 1
        }
    }
    if {!$any} break
}

# CONNECTIONS
# A used spare leaves its tie: its inputs are taken off the tie nets, and a
# tie net left without a load is removed with its wires. The tie cell stays
# in place with its outputs open.
set touched [dict create]
set new_nets [dict create]
proc cone_net {name bit} {
    global block new_nets registers touched
    if {$name eq "hit\[$bit\]"} {
        set net [[[lindex $registers $bit] findITerm D] getNet]
    } elseif {[dict exists $new_nets $name]} {
        return [dict get $new_nets $name]
    } else {
        set net [odb::dbNet_create $block [string map {[ _ ] "" . _} "xtrig_hold_[string trimleft $name _]"]]
        if {$net eq "NULL"} {
            error "eco_xtrig: cannot create a net for $name"
        }
        dict set new_nets $name $net
    }
    dict set touched [$net getName] $net
    return $net
}

# Takes a spare's inputs off its tie nets and returns its tie cell.
set ties [dict create]
proc untie {spare} {
    set tie ""
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            set tie [[driver_of $net] getInst]
            dict set ::ties [$net getName] $net
            $net setDoNotTouch 0
            $iterm disconnect
        }
    }
    return $tie
}

# Holds a stand-in's extra input at a level of its own tie cell.
proc hold_pin {spare pin tie level} {
    set output [$tie findITerm $level]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$tie getName]_[string tolower $level]]
        $tie setDoNotTouch 0
        $output connect $net
        $tie setDoNotTouch 1
    }
    $net setDoNotTouch 0
    [$spare findITerm $pin] connect $net
    $net setDoNotTouch 1
    dict set ::touched [$net getName] $net
    dict unset ::ties [$net getName]
}

dict for {name spare} $placed {
    lassign [dict get $cone $name] master connections
    set bit [bit_of_cell $name]
    set tie [untie $spare]
    dict for {pin name_of_net} $connections {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco_xtrig: [$spare getName] has no pin $pin"
        }
        if {$name_of_net eq "clk"} continue
        if {$name_of_net eq "rst_n"} {
            set net [nearest_reset_net [center $spare]]
            dict set touched [$net getName] $net
        } else {
            set net [cone_net $name_of_net $bit]
        }
        $iterm connect $net
    }
    dict for {pin level} [dict get $held [$spare getName]] {
        hold_pin $spare $pin $tie $level
    }
    $spare setDoNotTouch 1
}

# The registers' D pins leave the hit vector for the cone's outputs.
for {set bit 0} {$bit < $bits} {incr bit} {
    set d [[lindex $registers $bit] findITerm D]
    $d disconnect
    $d connect [cone_net "pulse\[$bit\]" $bit]
}

# Removes the tie nets that no input uses any more, with their wires.
proc remove_free_ties {} {
    set removed 0
    dict for {name net} $::ties {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$net getITerms] {
                set tie [$iterm getInst]
                $tie setDoNotTouch 0
                $iterm disconnect
                $tie setDoNotTouch 1
            }
            odb::dbNet_destroy $net
            incr removed
        }
    }
    set ::ties [dict create]
    return $removed
}
set removed [remove_free_ties]
puts "eco_xtrig: [dict size $placed] spares used, $removed tie nets removed, [dict size $touched] nets to route"

# ROUTING
# Only the touched nets lose their wires, and the placement is not changed.
# The layer adjustments are those of the global route stage.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
set changed [dict create]
set drc_report $layout_dir/12_xtrig_drc.rpt
proc route_touched {} {
    global touched changed drc_report
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set changed $name $net
    }
    set touched [dict create]
    global_route -end_incremental
    file delete $drc_report
    detailed_route -output_drc $drc_report -verbose 1 {*}$::metal_only_route_options
    set violations [route_violations $drc_report]
    set antennas [check_antennas]
    puts "eco_xtrig: $violations DRC violations, $antennas antenna violations"
    return [list $violations $antennas]
}
lassign [route_touched] violations antennas

# SLEW AND LOAD
# A changed net whose pins see more than 1.2 ns of slew at the slow corner,
# four fifths of the limit, or whose driver exceeds its load limit, gets a
# repeater: the free spare buffer nearest to its driver, when that lies
# nearer than the net's farthest load. The longest nets choose first, and
# a buf_4 is taken over a buf_2 up to 20 um farther. The new wires are
# routed and the nets read again, for up to three rounds.
proc overloaded_nets {} {
    set_max_transition 1.2 [current_design]
    tee -variable report {report_check_types -max_slew -max_capacitance -violators}
    set_max_transition 1.5 [current_design]
    set nets [dict create]
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)/(\w+)\s.*VIOLATED} $line -> inst_name pin]} continue
        set inst [$::block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "eco_xtrig: no instance $inst_name in the slew report"
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [dict exists $::changed [$net getName]]} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

proc farthest_load {net} {
    set origin [center [[driver_of $net] getInst]]
    set farthest 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set farthest [expr {max($farthest, [distance $origin [center [$iterm getInst]]])}]
        }
    }
    return $farthest
}

proc repeat_net {net} {
    set driver [driver_of $net]
    set origin [center [$driver getInst]]
    set farthest [farthest_load $net]
    set buffer [take_spare buf $origin 80.0]
    set reach [distance $origin [center $buffer]]
    if {$reach >= $farthest} {
        error "eco_xtrig: no spare buffer lies nearer to [$net getName]'s driver than its loads"
    }
    untie $buffer
    incr ::repeaters
    set drive [odb::dbNet_create $::block xtrig_repeat_$::repeaters]
    set owner [$driver getInst]
    set kept [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    $driver disconnect
    $driver connect $drive
    $owner setDoNotTouch $kept
    [$buffer findITerm A] connect $drive
    [$buffer findITerm X] connect $net
    $buffer setDoNotTouch 1
    dict set ::touched [$drive getName] $drive
    dict set ::touched [$net getName] $net
    puts [format "eco_xtrig: %s repeated by %s %s, %.0f um from its driver" [$net getName] \
        [$buffer getName] [[$buffer getMaster] getName] $reach]
}

set repeaters 0
for {set round 1} {$round <= 3} {incr round} {
    extract_for_timing $layout_dir/12_xtrig_round$round
    set nets [overloaded_nets]
    puts "eco_xtrig: round $round, [dict size $nets] changed nets over the slew or load limit"
    if {![dict size $nets]} break
    global_route -start_incremental
    set order {}
    dict for {name net} $nets {
        lappend order [list $net [farthest_load $net]]
    }
    foreach entry [lsort -real -decreasing -index 1 $order] {
        repeat_net [lindex $entry 0]
    }
    remove_free_ties
    lassign [route_touched] violations antennas
}
if {[dict size $nets]} {
    error "eco_xtrig: [dict size $nets] changed nets still over the slew or load limit"
}
puts "eco_xtrig: [expr {[dict size $placed] + $repeaters}] spares used, [dict size $changed] nets routed again"

# WIRES BY LAYER
set lengths [dict create]
set shape [odb::dbShape]
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
        }
    }
}
puts "eco_xtrig: wire of the changed nets by layer:[join [lmap {layer length} [lsort -stride 2 $lengths] \
    {format " %s %.0f um" $layer [expr {$length / double($dbu)}]}] ,]"

# SPARES USED
# Each used spare with the wire to its farthest load, straight in x and y.
foreach name [lsort [dict keys $used_spares]] {
    set inst [$block findInst $name]
    set farthest 0.0
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
                set farthest [expr {max($farthest, [distance [center $inst] [center [$load getInst]]])}]
            }
        }
    }
    puts [format "eco_xtrig: used %-28s %-26s farthest load %4.0f um" $name [[$inst getMaster] getName] $farthest]
}

# SPARES LEFT
# Each set's spares after the change: the kinds that it used, and those
# still free. A clock gate counts as used when its flop is.
set sets [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> set_name kind number] || $kind eq "tie"} continue
    set used [expr {[dict exists $used_spares [$inst getName]]}]
    if {$kind eq "sdlclkp"} {
        set used 0
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[dict exists $used_spares [[$load getInst] getName]]} {
                set used 1
            }
        }
    }
    dict lappend sets $set_name [list $kind $used]
}
dict for {set_name cells} [lsort -stride 2 $sets] {
    set used {}
    set free 0
    foreach cell $cells {
        lassign $cell kind in_use
        if {$in_use} {
            lappend used $kind
        } else {
            incr free
        }
    }
    puts [format "eco_xtrig: set %-12s %2d free, used %s" $set_name $free [expr {[llength $used] ? [join [lsort $used] " "] : "none"}]]
}

# SAVE
write_db $layout_dir/12_xtrig.odb
write_def $layout_dir/12_xtrig.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*} \
    $layout_dir/12_xtrig.v

# AFTER
extract_for_timing $layout_dir/12_xtrig
report_stage_timing xtrig
set endpoints {}
foreach register $registers {
    lappend endpoints [$register getName]/D
}
dict for {name spare} $placed {
    if {[is_flop $spare]} {
        lappend endpoints [$spare getName]/D
    }
}
foreach endpoint $endpoints {
    set setup [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max -corner slow] 0]
    set hold [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay min -corner fast] 0]
    puts [format "eco_xtrig: %-44s setup %.3f ns (slow), hold %.3f ns (fast)" $endpoint \
        [expr {[$setup slack] * 1e9}] [expr {[$hold slack] * 1e9}]]
}
if {$violations > 0 || $antennas > 0} {
    error "eco_xtrig: $violations DRC and $antennas antenna violations left"
}

# OVERFLOW
# The placement is release 1.1's, so the overflow is measured as the global
# route stage measures it, by routing every signal net globally once more.
# The router leaves alone a net that has wires, so they are removed first,
# in this session only, after the database has been written.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
tee -variable log [list global_route -allow_congestion -verbose -congestion_iterations 100 \
    -congestion_report_file $layout_dir/congestion.rpt]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    error "eco_xtrig: no congestion table in the global route log"
}
puts "global_route: overflow $overflow tracks"
