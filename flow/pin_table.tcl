if {[llength $argv] != 1} {
    puts stderr "usage: tclsh flow/pin_table.tcl LEF"
    exit 2
}

# LEF
# For each pin its direction, and the layer and centre of each shape.
set channel [open [lindex $argv 0]]
set pins {}
set size {}
set name ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
        set size [list $width $height]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        dict set pins $name direction ""
        dict set pins $name shapes {}
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set name ""
    } elseif {$name ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
        dict set pins $name direction [string tolower $direction]
    } elseif {$name ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$name ne "" && [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x1 y1 x2 y2]} {
        dict with pins $name {
            lappend shapes [list $layer [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $x1 $y1 $x2 $y2]
        }
    }
}
close $channel
if {[llength $size] != 2 || ![dict size $pins]} {
    puts stderr "pin_table: no SIZE or no PIN in [lindex $argv 0]"
    exit 1
}
lassign $size width height

proc edge {x1 y1 x2 y2} {
    global width height
    if {$x1 < 0.001} { return west }
    if {$x2 > $width - 0.001} { return east }
    if {$y1 < 0.001} { return south }
    if {$y2 > $height - 0.001} { return north }
    return inside
}

# GROUPS
# Bits of a bus share a row, as do the ends of the supply straps.
set groups {}
dict for {name fields} $pins {
    set base $name
    set bit ""
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    foreach shape [dict get $fields shapes] {
        lassign $shape layer x y x1 y1 x2 y2
        set side [edge $x1 $y1 $x2 $y2]
        dict lappend groups $base [list $bit [dict get $fields direction] $side $layer $x $y]
    }
}

set rows {}
dict for {base shapes} $groups {
    set bits [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    set label $base
    if {[lindex $bits 0] ne ""} {
        set label "$base\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
    }
    set directions [lsort -unique [lmap shape $shapes {lindex $shape 1}]]
    set sides [lsort -unique [lmap shape $shapes {lindex $shape 2}]]
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 3}]]
    if {[llength $sides] == 1 && $sides in {north south}} {
        set axis x
        set values [lmap shape $shapes {lindex $shape 4}]
    } else {
        set axis y
        set values [lmap shape $shapes {lindex $shape 5}]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {abs($high - $low) < 0.001} {
        set position [format "%s %.2f" $axis $low]
    } else {
        set position [format "%s %.2f to %.2f" $axis $low $high]
    }
    if {[llength $shapes] > 1 && [lindex $bits 0] eq ""} {
        append position ", [llength $shapes] shapes"
    }
    set order [expr {[lsearch {west north south east} [lindex $sides 0]] * 10000 + $low}]
    lappend rows [list $order $label [join $directions /] [join $sides " and "] [join $layers /] $position]
}

# TABLE
set rows [lsort -real -index 0 $rows]
set headings {pin direction edge layer "position (um)"}
set widths [lmap heading $headings {string length $heading}]
foreach row $rows {
    foreach column [lrange $row 1 end] index {0 1 2 3 4} {
        lset widths $index [expr {max([lindex $widths $index], [string length $column])}]
    }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
puts $rule
puts [string trimright [join [lmap heading $headings width $widths {format %-*s $width $heading}] "  "]]
puts $rule
foreach row $rows {
    puts [string trimright [join [lmap column [lrange $row 1 end] width $widths {format %-*s $width $column}] "  "]]
}
puts $rule
