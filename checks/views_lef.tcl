if {[llength $argv] != 4} {
    puts stderr "usage: tclsh checks/views_lef.tcl LEF DEF DIE_WIDTH DIE_HEIGHT"
    exit 2
}
lassign $argv lef_file def_file die_width die_height
set failures 0

proc result {ok item detail} {
    global failures
    if {$ok} {
        puts "lef: PASS $item: $detail"
    } else {
        puts "lef: FAIL $item: $detail"
        incr failures
    }
}

proc near {a b} {
    expr {abs($a - $b) < 0.0005}
}

# PLAN
# Pin edges and layers by name, the first matching row binding. Signals use
# met2 across the north and south edges and met3 across the west edge, and
# the supply pins are the ends of the met5 straps on the west and east edges.
set plan {
    {^probe_}          south       met2
    {^(trace_|xtrig_)} north       met2
    {^(VPWR|VGND)$}    {west east} met5
    {.}                west        met3
}

# LEF
# Pins: name, then a list of {layer x1 y1 x2 y2} for every port shape.
# Obstructions: layer, then its rectangles.
set channel [open $lef_file]
set pins {}
set obstructions {}
set size {}
set section ""
set layer ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
        set size [list $width $height]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set section pin
        dict set pins $name {}
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set section obstruction
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {[regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x1 y1 x2 y2]} {
        if {$section eq "pin"} {
            dict lappend pins $name [list $layer $x1 $y1 $x2 $y2]
        } elseif {$section eq "obstruction"} {
            dict lappend obstructions $layer [list $x1 $y1 $x2 $y2]
        }
    } elseif {[regexp {^\s*(POLYGON|PATH)\s} $line]} {
        result 0 shape "[lindex $line 0] in $section [expr {$section eq "pin" ? $name : ""}], which this check does not read"
    } elseif {[regexp {^END\s+\S+\s*$} $line] && $section eq "obstruction"} {
        set section ""
    }
}
close $channel

# DEF
# The die and the met5 wires of the supply nets.
set channel [open $def_file]
set dbu 1000.0
set die {}
set straps {}
set special 0
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
        set dbu [expr {double($dbu)}]
    } elseif {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x1 y1 x2 y2]} {
        set die [list [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {$x2 / $dbu}] [expr {$y2 / $dbu}]]
    } elseif {[regexp {^SPECIALNETS\s} $line]} {
        set special 1
    } elseif {[regexp {^END SPECIALNETS} $line]} {
        break
    } elseif {$special && [regexp {(?:ROUTED|NEW)\s+met5\s+(\d+)\s.*?\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)} $line -> width x1 y1 x2 y2]} {
        if {$x2 eq "*"} {
            set x2 $x1
        }
        if {$y2 eq "*"} {
            set y2 $y1
        }
        set half [expr {$width / 2.0}]
        if {$y1 == $y2} {
            lappend straps [list [expr {min($x1, $x2) / $dbu}] [expr {($y1 - $half) / $dbu}] \
                [expr {max($x1, $x2) / $dbu}] [expr {($y1 + $half) / $dbu}]]
        } else {
            lappend straps [list [expr {($x1 - $half) / $dbu}] [expr {min($y1, $y2) / $dbu}] \
                [expr {($x1 + $half) / $dbu}] [expr {max($y1, $y2) / $dbu}]]
        }
    }
}
close $channel

# SIZE
lassign $size width height
result [expr {[llength $size] == 2 && [near $width $die_width] && [near $height $die_height]}] size \
    "LEF $width x $height um, planned die $die_width x $die_height um"
result [expr {[llength $die] == 4 && [near [lindex $die 2] $width] && [near [lindex $die 3] $height]
              && [near [lindex $die 0] 0] && [near [lindex $die 1] 0]}] "die of the layout" \
    "DEF die ($die), LEF size $width x $height um"

# PINS
set misplaced {}
dict for {name shapes} $pins {
    foreach {pattern edges wanted_layer} $plan {
        if {[regexp $pattern $name]} break
    }
    if {![llength $shapes]} {
        lappend misplaced "$name has no shape"
        continue
    }
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        set touched {}
        if {[near $x1 0]} { lappend touched west }
        if {[near $x2 $width]} { lappend touched east }
        if {[near $y1 0]} { lappend touched south }
        if {[near $y2 $height]} { lappend touched north }
        set on_edge 0
        foreach edge $touched {
            if {$edge in $edges} {
                set on_edge 1
            }
        }
        if {$layer ne $wanted_layer || !$on_edge} {
            lappend misplaced "$name on $layer at ($x1 $y1 $x2 $y2), planned $wanted_layer on the [join $edges { or }] edge"
        }
    }
}
result [expr {[dict size $pins] > 0 && ![llength $misplaced]}] "pin edges and layers" \
    "[dict size $pins] pins, [llength $misplaced] off their planned edge or layer"
foreach entry [lrange $misplaced 0 9] {
    puts "lef:   $entry"
}

# clk enters at the middle of the west edge, so that its trunk can run both ways.
set clock_shapes [expr {[dict exists $pins clk] ? [dict get $pins clk] : {}}]
set clock_middle ""
if {[llength $clock_shapes] == 1} {
    lassign [lindex $clock_shapes 0] - - y1 - y2
    set clock_middle [expr {($y1 + $y2) / 2.0}]
}
result [expr {$clock_middle ne "" && abs($clock_middle - $height / 2.0) <= 1.0}] "clock pin" \
    "clk centred at y = $clock_middle um, the west edge's middle is [expr {$height / 2.0}] um"

# OBSTRUCTIONS
# met1 to met4 are closed over the whole die. On met5 the obstructions are
# exactly the straps of the power grid.
foreach layer {met1 met2 met3 met4} {
    set covered 0
    foreach box [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
        lassign $box x1 y1 x2 y2
        if {$x1 <= 0.0005 && $y1 <= 0.0005 && $x2 >= $width - 0.0005 && $y2 >= $height - 0.0005} {
            set covered 1
        }
    }
    result $covered "obstruction $layer" [expr {$covered ? "covers the die" : "does not cover the die"}]
}

proc same_box {a b} {
    foreach u $a v $b {
        if {![near $u $v]} {
            return 0
        }
    }
    return 1
}

proc among {box boxes} {
    foreach other $boxes {
        if {[same_box $box $other]} {
            return 1
        }
    }
    return 0
}

set met5 [expr {[dict exists $obstructions met5] ? [dict get $obstructions met5] : {}}]
set stray {}
foreach box $met5 {
    if {![among $box $straps]} {
        lappend stray $box
    }
}
set open {}
foreach strap $straps {
    set covered 0
    foreach box $met5 {
        lassign $box x1 y1 x2 y2
        lassign $strap u1 v1 u2 v2
        if {$x1 <= $u1 + 0.0005 && $y1 <= $v1 + 0.0005 && $x2 >= $u2 - 0.0005 && $y2 >= $v2 - 0.0005} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend open $strap
    }
}
result [expr {[llength $straps] > 0 && [llength $met5] > 0 && ![llength $stray] && ![llength $open]}] "obstruction met5" \
    "[llength $met5] rectangles, [llength $straps] met5 straps in the layout, [llength $stray] rectangles that are no strap, [llength $open] straps left open"
foreach box [lrange [concat $stray $open] 0 4] {
    puts "lef:   ($box)"
}
foreach layer [dict keys $obstructions] {
    if {[regexp {^met(\d+)$} $layer -> level] && $level > 5} {
        result 0 "obstruction $layer" "a layer above met5"
    }
}

if {$failures} {
    puts "lef: FAIL ($failures problems)"
    exit 1
}
puts "lef: PASS"
