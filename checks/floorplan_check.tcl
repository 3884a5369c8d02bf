read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {ok item detail} {
    global failures
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [format %.2f [expr {$value / $dbu}]]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]

# OUTLINE
set ratio [expr {$core_width / $core_height}]
result [expr {abs($ratio - 4.0) <= 0.04}] outline \
    [format "core %.1f x %.1f um, aspect ratio %.3f (4:1, long side east-west)" $core_width $core_height $ratio]

# STARTING UTILIZATION
# The synthesized netlist, with every flop at the size of its scan twin, and
# the macros, over the core.
set netlist [open $::env(NETLIST)]
set text [read $netlist]
close $netlist
set cell_area 0.0
set macro_area 0.0
set unknown {}
foreach {line master} [regexp -all -inline -line {^\s*(sky130_\w+)\s+\S} $text] {
    set twin [regsub {__(e?df)} $master {__s\1}]
    if {[$db findMaster $twin] ne "NULL"} {
        set master $twin
    }
    set lef [$db findMaster $master]
    if {$lef eq "NULL"} {
        lappend unknown $master
        continue
    }
    set area [expr {[$lef getWidth] * [$lef getHeight] / ($dbu * $dbu)}]
    if {[$lef isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set start [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
result [expr {[llength $unknown] == 0 && abs($start - 0.46) <= 0.005}] utilization \
    [format "start %.1f%% (cells %.0f um2 with scan flops, macros %.0f um2)%s" \
        [expr {100 * $start}] $cell_area $macro_area \
        [expr {[llength $unknown] ? ", unknown masters [lsort -unique $unknown]" : ""}]]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "INFO utilization: now %.1f%% with taps and repair" [expr {100 * $placed_area / ($core_width * $core_height)}]]

# MACROS
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

set expected [list]
for {set group 0} {$group < 6} {incr group} {
    lappend expected "microcode $group" "group\\D{0,3}$group\\D.*u_microcode\[./\]" sky130_sram_1kbyte_1rw1r_32x256_8 R0
}
lappend expected fifo {u_record_fifo[./]} sky130_sram_2kbyte_1rw1r_32x512_8 R0
lappend expected "history 0" {u_history_0[./]} sky130_sram_2kbyte_1rw1r_32x512_8 R180
lappend expected "history 1" {u_history_1[./]} sky130_sram_2kbyte_1rw1r_32x512_8 MX

set macros [dict create]
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
result [expr {$macro_count == 9}] "macro count" "$macro_count macros"

foreach {label pattern master orient} $expected {
    set found [find_macro $pattern]
    if {[llength $found] != 1 || [[[lindex $found 0] getMaster] getName] ne $master} {
        result 0 "macro $label" "[llength $found] instances match $pattern"
        continue
    }
    set inst [lindex $found 0]
    dict set macros $label $inst
    set box [$inst getBBox]
    set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}]
    result [expr {[$inst getOrient] eq $orient && $on_grid && $fixed}] "macro $label" \
        "[$inst getName] at ([microns [$box xMin]], [microns [$box yMin]]) [$inst getOrient], expected $orient, [$inst getPlacementStatus]"
}

if {[dict size $macros] == 9} {
    set north {}
    foreach label {"microcode 0" "microcode 1" "microcode 2" fifo "microcode 3" "microcode 4" "microcode 5"} {
        lappend north [dict get $macros $label]
    }

    # West to east along the north side, tops level, SRAM grid rule
    set order_ok 1
    set tops {}
    foreach left [lrange $north 0 end-1] right [lrange $north 1 end] {
        if {[[$left getBBox] xMax] >= [[$right getBBox] xMin]} {
            set order_ok 0
        }
    }
    foreach inst $north {
        lappend tops [[$inst getBBox] yMax]
    }
    set level [expr {[llength [lsort -unique $tops]] == 1}]
    result [expr {$order_ok && $level}] "north row" "groups 0 to 2, FIFO, groups 3 to 5 from west to east, tops at [microns [lindex $tops 0]] um"

    set fifo_box [[dict get $macros fifo] getBBox]
    set offset [expr {abs(([$fifo_box xMin] + [$fifo_box xMax]) / 2.0 - ([$core xMin] + [$core xMax]) / 2.0) / $dbu}]
    result [expr {$offset <= 0.01 * $core_width}] "fifo position" [format "%.1f um from the middle of the core" $offset]

    foreach {label group} {"history 0" "microcode 0" "history 1" "microcode 5"} {
        set box [[dict get $macros $label] getBBox]
        set above [[dict get $macros $group] getBBox]
        set under [expr {[$box xMin] < [$above xMax] && [$above xMin] < [$box xMax] && [$box yMax] < [$above yMin]}]
        result $under "$label position" "under $group, south side"
    }

    set grid_ok 1
    foreach label [dict keys $macros] {
        set top [expr {[[[dict get $macros $label] getBBox] yMax] / $dbu}]
        set rest [expr {fmod($top - 0.8, 6.9)}]
        if {min($rest, 6.9 - $rest) > 0.003} {
            set grid_ok 0
            puts "INFO $label top edge [format %.3f $top] um"
        }
    }
    result $grid_ok "sram grid" "every top edge 0.8 um above a multiple of 6.9 um"
}

# CHANNELS
# At least 50 um between macros and from each macro to the core edge
set min_channel 50.0
set narrowest 1e9
set where ""
set all [dict values $macros]
foreach inst $all {
    set box [$inst getBBox]
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
            [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap < $narrowest} {
            set narrowest $gap
            set where "[$inst getName] to the core edge"
        }
    }
    foreach other $all {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
        set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
        set gap [expr {max($gap_x, $gap_y)}]
        if {$gap < $narrowest} {
            set narrowest $gap
            set where "[$inst getName] to [$other getName]"
        }
    }
}
result [expr {$narrowest / $dbu >= $min_channel}] channels "narrowest [microns $narrowest] um, $where"

# KEEP-OUTS
# Soft blockages fill the channels between north macros, no logic cell sits
# within the halo, and every row piece is long enough to hold a tap.
set covered 0
if {[dict size $macros] == 9} {
    foreach left [lrange $north 0 end-1] right [lrange $north 1 end] {
        set x1 [[$left getBBox] xMax]
        set x2 [[$right getBBox] xMin]
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] <= $x1 && [$box xMax] >= $x2} {
                incr covered
                break
            }
        }
    }
}
result [expr {$covered == 6}] "soft blockages" "$covered of 6 channels between north macros"

set halo [expr {round(5.0 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $all {
        set macro_box [$macro getBBox]
        if {[$box xMin] < [$macro_box xMax] + $halo && [$macro_box xMin] - $halo < [$box xMax]
                && [$box yMin] < [$macro_box yMax] + $halo && [$macro_box yMin] - $halo < [$box yMax]} {
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] halo "$intruders cells within 5 um of a macro"

set taps [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
}
set bare 0
set short 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < 14.0 * $dbu} {
        incr short
    }
    set has_tap 0
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set has_tap 1
                break
            }
        }
    }
    if {!$has_tap} {
        incr bare
    }
}
result [expr {$bare == 0 && $short == 0}] rows "[llength [$block getRows]] row pieces, $short under 14 um, $bare without a tap"

# PINS
set hub_left [[[dict get $macros "microcode 2"] getBBox] xMax]
set hub_right [[[dict get $macros "microcode 3"] getBBox] xMin]
set fifo_left [[[dict get $macros fifo] getBBox] xMin]
set fifo_right [[[dict get $macros fifo] getBBox] xMax]
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend misplaced "$name has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } else {
        set side inside
    }
    if {[regexp {^probe_} $name]} {
        set ok [expr {$side eq "south" && $x >= $hub_left && $x <= $hub_right}]
    } elseif {[regexp {^(trace_|xtrig_)} $name]} {
        set ok [expr {$side eq "north" && $x >= $fifo_left && $x <= $fifo_right}]
    } else {
        set ok [expr {$side eq "west"}]
    }
    if {$layer ni {met2 met3}} {
        set ok 0
    }
    if {!$ok} {
        lappend misplaced "$name $side $layer"
    }
}
result [expr {[llength $misplaced] == 0}] "pin sides" \
    "$signal_pins signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# PIN PLAN
# Every signal pin has exactly the edge, layer and rectangle of the pin
# plan, and every planned port is in the block.
source flow/pin_plan.tcl
if {[catch {read_pin_plan $::env(PIN_PLAN)} plan]} {
    result 0 "pin plan" $plan
} else {
    set planned [dict get $plan pins]
    set differ {}
    if {[dict get $plan units] != $dbu} {
        lappend differ "plan in [dict get $plan units] units to the micron"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {![dict exists $planned $name]} {
            lappend differ "$name not planned"
            continue
        }
        lassign [dict get $planned $name] edge layer x y x1 y1 x2 y2
        dict unset planned $name
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {[llength $boxes] != 1} {
            lappend differ "$name has [llength $boxes] shapes"
            continue
        }
        set box [lindex $boxes 0]
        if {[$box xMin] <= [$die xMin]} {
            set side west
        } elseif {[$box xMax] >= [$die xMax]} {
            set side east
        } elseif {[$box yMin] <= [$die yMin]} {
            set side south
        } elseif {[$box yMax] >= [$die yMax]} {
            set side north
        } else {
            set side inside
        }
        set found [list $side [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set want [list $edge $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        if {$found ne $want} {
            lappend differ "$name {$found} planned {$want}"
        }
    }
    set absent [dict keys $planned]
    result [expr {[llength $differ] == 0 && [llength $absent] == 0}] "pin plan" \
        "[dict size [dict get $plan pins]] pins on the plan [file tail $::env(PIN_PLAN)],\
        [llength $differ] differ [lrange $differ 0 2], [llength $absent] missing [lrange $absent 0 4]"
}

set supply_ok 1
set supply_pins 0
foreach name {VPWR VGND} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set supply_ok 0
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr supply_pins
            set at_edge [expr {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]}]
            if {[[$box getTechLayer] getName] ne "met5" || !$at_edge} {
                set supply_ok 0
            }
        }
    }
}
result [expr {$supply_ok && $supply_pins > 0}] "supply pins" "$supply_pins met5 pins, all on the west and east edges"

# ROUTING LAYERS
set tech [$db getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result [expr {$lowest eq "met1" && $highest eq "met4"}] "signal layers" "$lowest to $highest"

# Short pieces are the landing pads of via stacks.
set grid_layers {}
foreach net_name {VPWR VGND} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || max([$wire getDX], [$wire getDY]) < 10.0 * $dbu} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer eq "met4" && [$wire getDX] > [$wire getDY]} {
                set layer "met4 east-west"
            }
            if {$layer eq "met5" && [$wire getDY] > [$wire getDX]} {
                set layer "met5 north-south"
            }
            lappend grid_layers $layer
        }
    }
}
set grid_layers [lsort -unique $grid_layers]
result [expr {$grid_layers eq {met1 met4 met5}}] "grid layers" \
    "$grid_layers (met1 rails, met4 north-south, met5 east-west)"

set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VPWR" : "VGND"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            incr unpowered
        }
    }
}
result [expr {$unpowered == 0}] "supply connections" "$unpowered supply pins off VPWR and VGND"

# SRAM PIN DRIVERS
set drivers 0
set loose {}
set buffered 0
set unbuffered {}
foreach inst [$block getInsts] {
    if {![regexp {_drive$} [$inst getName]]} continue
    incr drivers
    set output [[$inst findITerm Y] getNet]
    set distance 1e9
    foreach iterm [$output getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set a [[$inst findITerm Y] getBBox]
            set b [$iterm getBBox]
            set distance [expr {abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2
                + abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2}]
        }
    }
    set chain_ok [expr {[$inst isDoNotTouch] && [$output isDoNotTouch] && [$inst isFixed]}]
    if {$distance > 30.0 * $dbu || !$chain_ok} {
        lappend loose "[$inst getName] [microns $distance] um"
    }

    # A driver whose input is not tied takes it from a fixed buf_16 beside it.
    set input [[$inst findITerm A] getNet]
    set feeder ""
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
            set feeder [$iterm getInst]
            set feeder_output $iterm
        }
    }
    if {$feeder eq "" || [[$feeder getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
    incr buffered
    set a [[$inst findITerm A] getBBox]
    set b [$feeder_output getBBox]
    set gap [expr {abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2
        + abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2}]
    if {[[$feeder getMaster] getName] ne "sky130_fd_sc_hd__buf_16" || ![$feeder isFixed]
            || ![$feeder isDoNotTouch] || ![$input isDoNotTouch] || $gap > 20.0 * $dbu} {
        lappend unbuffered "[$inst getName] from [[$feeder getMaster] getName] at [microns $gap] um"
    }
}
set driven_pins 0
foreach macro $all {
    foreach iterm [$macro getITerms] {
        if {[regexp {^(addr[01]|wmask0)\[} [[$iterm getMTerm] getName]]} {
            incr driven_pins
        }
    }
}
result [expr {$drivers == $driven_pins && [llength $loose] == 0}] "sram pin drivers" \
    "$drivers drivers for $driven_pins address and mask pins, [llength $loose] not fixed within 30 um of their pin [lrange $loose 0 2]"
result [expr {$buffered > 0 && [llength $unbuffered] == 0}] "sram pin driver buffers" \
    "$buffered drivers with a logic input, [llength $unbuffered] not fed by a fixed buf_16 within 20 um [lrange $unbuffered 0 2]"

# SCAN CHAINS
# Delay cells count as buffers, since hold repair puts them into chains
# after placement.
proc is_buffer {inst} {
    return [regexp {__((clk)?(buf|inv|bufbuf|bufinv)|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\d+s)_\d+$} [[$inst getMaster] getName]]
}

proc root_net {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![is_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

proc reaches_reset {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 4096} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
                return 1
            }
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [is_buffer $inst] && [[$inst getFirstOutput] getNet] ne "NULL"} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    return 0
}

proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Loads reached from a net through buffers and inverters: SCD pins of scan
# flops and scan_out ports.
proc chain_loads {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out} [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $iterm
            } elseif {[is_buffer $inst] && [[$inst getFirstOutput] getNet] ne "NULL"} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $found
}

# Spare flops are added after the chains are stitched and stay out of them.
set plain_flops 0
set spare_flops 0
set domain [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        if {[regexp {__s?e?df} $master]} {
            incr spare_flops
        }
        continue
    }
    if {[regexp {__e?df} $master]} {
        incr plain_flops
    }
    if {[regexp {__se?df} $master]} {
        dict set domain $inst [clock_port [$inst findITerm CLK]]
    }
}
result [expr {$plain_flops == 0}] "scan flops" \
    "[dict size $domain] muxed-D flops, $plain_flops flops without scan, $spare_flops spare flops left out"

set visited [dict create]
set lengths {}
set chain_errors {}
for {set chain 0} {$chain < 8} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    set length 0
    set last ""
    set want [expr {$chain == 0 ? "hclk" : "clk"}]
    set ended 0
    while {$net ne "NULL" && $length <= [dict size $domain]} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_errors "chain $chain splits or stops after $length flops"
            break
        }
        set load [lindex $loads 0]
        if {[string match *BTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                lappend chain_errors "chain $chain ends on [$load getName]"
            }
            set ended 1
            break
        }
        set flop [$load getInst]
        if {[dict exists $visited $flop]} {
            lappend chain_errors "[$flop getName] is twice in the chains"
            break
        }
        dict set visited $flop $chain
        if {[dict get $domain $flop] ne $want} {
            lappend chain_errors "chain $chain holds [$flop getName] of [dict get $domain $flop]"
        }
        incr length
        set last $flop
        set net [[$flop findITerm Q] getNet]
    }
    if {!$ended && [llength $chain_errors] == 0} {
        lappend chain_errors "chain $chain never reaches scan_out\[$chain\]"
    }
    lappend lengths $length

    # The last flop must not be a synchronizer's first stage: one whose D
    # comes, through buffers at most, from the other clock, from a constant
    # or from a reset.
    if {$last ne ""} {
        set root [root_net [[$last findITerm D] getNet]]
        set source ""
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        set reset [reaches_reset $root]
        set constant [expr {$source eq "" ? [llength [$root getBTerms]] == 0
            : [regexp {__conb_} [[$source getMaster] getName]]}]
        set crossing [expr {$source ne "" && [dict exists $domain $source]
            && [dict get $domain $source] ne [dict get $domain $last]}]
        if {$constant || $crossing || $reset} {
            lappend chain_errors "chain $chain ends on the first stage [$last getName]"
        }
    }
}
set clk_lengths [lrange $lengths 1 end]
set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
set missing [expr {[dict size $domain] - [dict size $visited]}]
result [expr {[llength $chain_errors] == 0 && $missing == 0 && $spread <= 2}] "scan chains" \
    "lengths $lengths, $missing flops outside the chains, [lrange $chain_errors 0 3]"

# Every scan enable hangs on scan_en through buffers and inverters, and no
# net of that tree drives more than 64 pins.
set tree [list [[$block findBTerm scan_en] getNet]]
set reached 0
set widest 0
set seen [dict create]
while {[llength $tree]} {
    set net [lindex $tree 0]
    set tree [lrange $tree 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCE" && [dict exists $domain $inst]} {
            incr reached
        } elseif {[is_buffer $inst] && [[$inst getFirstOutput] getNet] ne "NULL"} {
            lappend tree [[$inst getFirstOutput] getNet]
        }
    }
}
result [expr {$reached == [dict size $domain] && $widest <= 64}] "scan enable tree" \
    "$reached of [dict size $domain] scan enables reached from scan_en, largest fanout $widest"

# SPARE CELLS
# Each register region has spares within a short wire of the centroid of
# its registers. Where a region's registers fall into two parts along the
# strip whose centroids lie more than two short wires apart, each part
# must have its own. The FIFO side is measured from the mean of the pins
# on the macro edge that holds most of them.
set spare_wire 300.0
set north_port_pattern {^(trace_|xtrig_)}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# A spare whose output drives an input has been taken into the logic by
# an ECO. It leaves the free count and the tie rule below.
proc drives_logic {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                return 1
            }
        }
    }
    return 0
}

proc center {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set registers [dict create]
set spares {}
set used_spares {}
set spare_gates {}
set spare_ties {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set point [center $inst]
    if {[string match spare_* $name]} {
        set master [[$inst getMaster] getName]
        if {[regexp {__conb_} $master]} {
            lappend spare_ties $inst
        } elseif {[regexp {__sdlclkp_} $master]} {
            lappend spare_gates [list $inst {*}$point]
        } elseif {[drives_logic $inst]} {
            lappend used_spares $inst
        } else {
            lappend spares [list $inst {*}$point]
        }
        continue
    }
    if {![regexp {__s?e?df} [[$inst getMaster] getName]]} continue
    if {[regexp {^u_threads[./]g_group\\?\[(\d+)\\?\][./]} $name -> group]} {
        dict lappend registers group$group $point
    } elseif {[regexp {^u_(threads|regs|probe|report|ahb)[./]} $name -> unit]} {
        dict lappend registers [string map {threads hub} $unit] $point
    }
}

# A spare clock gate always drives its own flop, so it is used once that
# flop is.
foreach gate $spare_gates {
    set net [[[lindex $gate 0] findITerm GCLK] getNet]
    set taken 0
    if {$net ne "NULL"} {
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [lsearch -exact $used_spares [$load getInst]] >= 0} {
                set taken 1
            }
        }
    }
    if {$taken} {
        lappend used_spares [lindex $gate 0]
    } else {
        lappend spares $gate
    }
}

# Spares by set, from names of the form spare_<set>_<kind>_<n>
set free_by_set [dict create]
set used_by_set [dict create]
foreach spare $spares {
    dict incr free_by_set [regsub {^spare_(.+)_[^_]+_\d+$} [[lindex $spare 0] getName] {\1}]
}
foreach inst $used_spares {
    dict incr used_by_set [regsub {^spare_(.+)_[^_]+_\d+$} [$inst getName] {\1}]
}
set set_names [lsort -unique [concat [dict keys $free_by_set] [dict keys $used_by_set]]]

# NORTH PORT REGISTERS
# The first register behind each trace and cross-trigger output. Repair
# may have put buffers or inverter pairs between them, so the walk passes
# any cell with a single input.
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

set north_ports 0
set port_registers [dict create]
set open_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![regexp $north_port_pattern [$bterm getName]]} continue
    incr north_ports
    set register [port_register [$bterm getNet]]
    if {$register eq ""} {
        lappend open_ports [$bterm getName]
        continue
    }
    dict set port_registers $register 1
}
foreach register [dict keys $port_registers] {
    dict lappend registers north_ports [center $register]
}
result [expr {$north_ports > 0 && [llength $open_ports] == 0}] "north port registers" \
    "$north_ports outputs match $north_port_pattern, [dict size $port_registers] registers behind them, [llength $open_ports] outputs without one [lrange $open_ports 0 2]"

set targets {}
foreach region {group0 group1 group2 group3 group4 group5 hub regs probe report ahb north_ports} {
    if {![dict exists $registers $region]} {
        lappend targets $region "" ""
        continue
    }
    set points [lsort -real -index 0 [dict get $registers $region]]
    set count [llength $points]
    set xs [lmap point $points { lindex $point 0 }]
    set total [tcl::mathop::+ {*}$xs]
    set squares [tcl::mathop::+ {*}[lmap x $xs { expr {$x * $x} }]]
    set best_cost ""
    set sum 0.0
    for {set cut 1} {$cut < $count} {incr cut} {
        set sum [expr {$sum + [lindex $xs $cut-1]}]
        set cost [expr {$squares - $sum ** 2 / $cut - ($total - $sum) ** 2 / ($count - $cut)}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best $cut
        }
    }
    if {$best_cost ne ""} {
        set west [centroid [lrange $points 0 $best-1]]
        set east [centroid [lrange $points $best end]]
        if {[lindex $east 0] - [lindex $west 0] > 2 * $spare_wire} {
            lappend targets ${region}_west {*}$west ${region}_east {*}$east
            continue
        }
    }
    lappend targets $region {*}[centroid $points]
}

set fifo_pins [dict create]
if {[dict exists $macros fifo]} {
    set fifo_box [[dict get $macros fifo] getBBox]
    foreach iterm [[dict get $macros fifo] getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        set distances [list west [expr {$x - [$fifo_box xMin]}] east [expr {[$fifo_box xMax] - $x}] \
            south [expr {$y - [$fifo_box yMin]}] north [expr {[$fifo_box yMax] - $y}]]
        dict lappend fifo_pins [lindex [lsort -stride 2 -index 1 -integer $distances] 0] \
            [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
}
set fifo_edge ""
dict for {edge pins} $fifo_pins {
    if {$fifo_edge eq "" || [llength $pins] > [llength [dict get $fifo_pins $fifo_edge]]} {
        set fifo_edge $edge
    }
}
if {$fifo_edge eq ""} {
    lappend targets fifo "" ""
} else {
    lappend targets fifo {*}[centroid [dict get $fifo_pins $fifo_edge]]
}

# A set counts for the region or part of its name. An undivided region
# also takes the sets of its parts and a part the set of its region, since
# the flow divided the regions on the placement before legalization.
# Every region or part needs a set of its own as well as a free spare
# within the short wire, because a near set of another region may be used
# up by the time a fix needs it.
foreach {label x y} $targets {
    set set_count 0
    set free 0
    set used 0
    foreach set_name $set_names {
        if {$set_name ne $label && ![string match ${label}_* $set_name] && ![string match ${set_name}_* $label]} continue
        incr set_count
        if {[dict exists $free_by_set $set_name]} {
            incr free [dict get $free_by_set $set_name]
        }
        if {[dict exists $used_by_set $set_name]} {
            incr used [dict get $used_by_set $set_name]
        }
    }
    set near 0
    set nearest ""
    foreach spare $spares {
        lassign $spare inst spare_x spare_y
        if {$x eq ""} continue
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance <= $spare_wire} {
            incr near
        }
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$x eq ""} {
        result 0 "spares $label" "no registers or pins to measure from"
        continue
    }
    result [expr {$near > 0 && $set_count > 0}] "spares $label" \
        [format "sets %d, free %d, used %d, nearest free spare %s from (%.1f, %.1f), %d free within %.0f um" \
        $set_count $free $used [expr {$nearest eq "" ? "none" : [format "%.1f um" $nearest]}] $x $y $near $spare_wire]
}

# Every input of a spare but its clock hangs on a spare tie cell, a reset
# or a gate enable on its high output and the rest on its low one. All but
# the flops are dont_touch, and every spare flop and clock gate is clocked
# from clk or hclk.
set loose {}
foreach spare $spares {
    set inst [lindex $spare 0]
    if {![regexp {__s?e?df} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend loose "[$inst getName] not dont_touch"
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
            if {[clock_port $iterm] ni {clk hclk}} {
                lappend loose "[$inst getName] unclocked"
            }
            continue
        }
        set net [$iterm getNet]
        set tie ""
        if {$net ne "NULL"} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    set tie $driver
                }
            }
        }
        set level [expr {$pin in {RESET_B GATE} ? "HI" : "LO"}]
        if {$tie eq "" || ![string match spare_* [[$tie getInst] getName]] || [[$tie getMTerm] getName] ne $level
                || ![regexp {__conb_} [[[$tie getInst] getMaster] getName]]
                || ![[$tie getInst] isDoNotTouch] || ![$net isDoNotTouch]} {
            lappend loose "[$inst getName]/$pin not on the $level output of a spare tie"
        }
    }
}
result [expr {[llength $spares] > 0 && [llength $loose] == 0}] "spare ties" \
    "[llength $spares] free spares, [llength $used_spares] in use, [llength $spare_ties] tie cells, [llength $loose] faults [lrange $loose 0 2]"

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set legal [expr {![catch {check_placement} message]}]
result [expr {$unplaced == 0 && $legal}] placement "$unplaced unplaced, check_placement [expr {$legal ? "clean" : $message}]"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
