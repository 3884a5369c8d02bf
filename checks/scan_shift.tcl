if {[llength $argv] < 2 || [llength $argv] > 3} {
    puts stderr "usage: tclsh checks/scan_shift.tcl NETLIST OUT_DIR ?CHAIN_FILE?"
    exit 2
}
lassign $argv netlist out_dir chain_file

set chains 8
set kit $::env(PDK_ROOT)/sky130A/libs.ref

proc fail {message} {
    puts "scan_shift: FAIL, $message"
    exit 1
}

proc plain_name {name} {
    set name [string trim $name]
    if {[string index $name 0] eq "\\"} {
        set name [string range $name 1 end]
    }
    return [string map {"\\" ""} $name]
}

# NETLIST
if {![file readable $netlist]} {
    fail "cannot read $netlist"
}
set handle [open $netlist]
set text [read $handle]
close $handle

set cell_of [dict create]
set pins_of [dict create]
set loads [dict create]
set alias [dict create]
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
        dict set alias [plain_name $left] [plain_name $right]
        continue
    }
    if {![regexp {^(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body]} {
        continue
    }
    set name [plain_name $name]
    dict set cell_of $name $cell
    set pins [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
        if {$net eq ""} continue
        set net [plain_name $net]
        dict set pins $pin $net
        if {$pin ni {Q Q_N X Y GCLK HI LO}} {
            dict lappend loads $net [list $name $pin]
        }
    }
    dict set pins_of $name $pins
}

set scan_flops [dict create]
dict for {name cell} $cell_of {
    if {[regexp {__sdf} $cell]} {
        dict set scan_flops $name 1
    }
}
if {[dict size $scan_flops] == 0} {
    fail "no scan flops in $netlist"
}
puts "scan_shift: $netlist has [dict size $cell_of] cells, [dict size $scan_flops] scan flops"

# CHAIN LENGTHS
# The stitch step lists every flop of a chain in order. Without that list
# each chain is traced from scan_in through buffers and inverters.
set length [dict create]
if {$chain_file ne ""} {
    if {![file readable $chain_file]} {
        fail "cannot read $chain_file"
    }
    set handle [open $chain_file]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        if {[string trim $line] eq ""} continue
        if {![regexp {^(\d+)\s+(\S+)$} [string trim $line] -> chain name]} {
            fail "$chain_file line $number not understood: $line"
        }
        set name [plain_name $name]
        if {$chain >= $chains || ![dict exists $scan_flops $name]} {
            fail "$chain_file line $number: chain $chain, $name is not a scan flop of the netlist"
        }
        dict incr length $chain
    }
    close $handle
} else {
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net "scan_in\[$chain\]"
        set target "scan_out\[$chain\]"
        if {[dict exists $alias $target]} {
            set target [dict get $alias $target]
        }
        set count 0
        while {$net ne $target} {
            set frontier [list $net]
            set found {}
            for {set index 0} {$index < [llength $frontier] && $index < 64} {incr index} {
                set current [lindex $frontier $index]
                if {![dict exists $loads $current]} continue
                foreach load [dict get $loads $current] {
                    lassign $load name pin
                    set cell [dict get $cell_of $name]
                    if {$pin eq "SCD"} {
                        lappend found $name
                    } elseif {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|dlybuf)\w*_\d+$} $cell] && $pin eq "A"} {
                        set pins [dict get $pins_of $name]
                        foreach output {X Y} {
                            if {[dict exists $pins $output]} {
                                set next [dict get $pins $output]
                                if {$next eq $target} {
                                    set found [list {}]
                                    break
                                }
                                lappend frontier $next
                            }
                        }
                    }
                }
                if {$found eq [list {}]} break
            }
            if {$found eq [list {}]} break
            if {[llength $found] != 1} {
                fail "chain $chain: [llength $found] scan inputs after $count flops on net $net"
            }
            incr count
            set net [dict get $pins_of [lindex $found 0] Q]
            if {$count > [dict size $scan_flops]} {
                fail "chain $chain: no end found"
            }
        }
        dict set length $chain $count
    }
}

for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $length $chain]} {
        fail "chain $chain has no flops"
    }
    puts "scan_shift: chain $chain has [dict get $length $chain] flops"
}

# SIMULATION INPUTS
file mkdir $out_dir
set handle [open $out_dir/scan_shift.f w]
puts $handle $kit/sky130_fd_sc_hd/verilog/primitives.v
puts $handle $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
puts $handle $kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
puts $handle $kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
puts $handle [file normalize $netlist]
puts $handle [file normalize [file join [file dirname [info script]] scan_shift.sv]]
close $handle

set handle [open $out_dir/scan_shift.args w]
dict for {chain count} [lsort -stride 2 -integer -index 0 $length] {
    puts -nonewline $handle "+length$chain=$count "
}
puts $handle ""
close $handle
