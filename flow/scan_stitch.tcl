set input_db $::env(LAYOUT_DIR)/4_global_place.odb
source flow/open.tcl
source flow/scan.tcl
set layout_dir $::env(LAYOUT_DIR)
set block [ord::get_db_block]

# UNITS
# A unit is a single flop, or a whole synchronizer in stage order, at the
# position of its first flop. A synchronizer's stages are stitched in the
# order of their own data, so no stage output gains a new load elsewhere.
set domain [flop_domains]
set in_synchronizer [dict create]
set units {clk {} hclk {}}
foreach stages [synchronizers $domain] {
    foreach inst $stages {
        dict set in_synchronizer $inst 1
    }
    dict lappend units [dict get $domain [lindex $stages 0]] $stages
}
dict for {inst port} $domain {
    if {![dict exists $in_synchronizer $inst]} {
        dict lappend units $port [list $inst]
    }
}

proc unit_position {unit} {
    set box [[lindex $unit 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc unit_size {units} {
    set count 0
    foreach unit $units {
        incr count [llength $unit]
    }
    return $count
}

# CHAIN ORDER
# A chain runs through its band of the strip in an even number of
# serpentine lanes, so that it starts and ends at the west edge beside its
# ports. Falling-edge flops, if any, lead their chain, and the chain never
# ends on a flop that takes an asynchronous input.
proc order_band {band domain} {
    set count [unit_size $band]
    set xs {}
    set ys {}
    foreach unit $band {
        lassign [unit_position $unit] x y
        lappend xs $x
        lappend ys $y
    }
    set x_low [tcl::mathfunc::min {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $y_low)}]
    set length [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - $x_low)}]
    set lanes [expr {max(2, 2 * round(sqrt($height * $count / (3.0 * $length)) / 2.0))}]
    set lane_height [expr {$height / $lanes + 1e-6}]

    set ordered {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set members {}
        foreach unit $band x $xs y $ys {
            if {min($lanes - 1, int(($y - $y_low) / $lane_height)) == $lane} {
                lappend members [list $x $unit]
            }
        }
        set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
        foreach member [lsort -integer $direction -index 0 $members] {
            lappend ordered [lindex $member 1]
        }
    }

    set falling {}
    set rising {}
    foreach unit $ordered {
        if {[regexp {__se?df\w*n_\d+$} [[[lindex $unit 0] getMaster] getName]]} {
            lappend falling $unit
        } else {
            lappend rising $unit
        }
    }
    set ordered [concat $falling $rising]

    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
        if {![takes_asynchronous_input [lindex $ordered $index end] $domain]} break
    }
    if {$index < 0} {
        error "scan: every flop of a chain takes an asynchronous input"
    }
    lappend ordered [lindex $ordered $index]
    return [concat {*}[lreplace $ordered $index $index]]
}

# Chain 0 takes every hclk flop. The clk flops are cut by height into seven
# bands of equal count, and the band lowest on the die goes to the chain
# whose scan_in pin is lowest on the west edge.
set chains [dict create 0 [order_band [dict get $units hclk] $domain]]

set clk_units [lsort -integer -index 1 [lmap unit [dict get $units clk] {
    list $unit [lindex [unit_position $unit] 1]
}]]
set total [unit_size [lmap entry $clk_units { lindex $entry 0 }]]
set bands {}
set band {}
set filled 0
foreach entry $clk_units {
    set unit [lindex $entry 0]
    lappend band $unit
    incr filled [llength $unit]
    if {[llength $bands] < 6 && $filled >= round(([llength $bands] + 1) * $total / 7.0)} {
        lappend bands $band
        set band {}
    }
}
lappend bands $band

set pin_heights {}
for {set chain 1} {$chain <= 7} {incr chain} {
    set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    lappend pin_heights [list $chain [$pin_box yMin]]
}
foreach entry [lsort -integer -index 1 $pin_heights] band $bands {
    dict set chains [lindex $entry 0] [order_band $band $domain]
}

# STITCH
# scan_in feeds the first SCD, each Q feeds the next SCD, and the last Q
# takes over scan_out from the constant that the RTL drives it with. Nets
# inside synchronizers are opened for the one new pin and closed again.
set chain_file [open $layout_dir/scan_chains.txt w]
for {set chain 0} {$chain <= 7} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach inst [dict get $chains $chain] {
        set held [$previous isDoNotTouch]
        $previous setDoNotTouch 0
        [$inst findITerm SCD] connect $previous
        $previous setDoNotTouch $held
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
        }
        set previous [$output getNet]
        puts $chain_file "$chain [$inst getName]"
    }

    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set driver [driver_of $tie_net]
        if {[llength [$tie_net getITerms]] <= 1} {
            odb::dbNet_destroy $tie_net
        }
        if {$driver ne ""} {
            set tie [$driver getInst]
            set used 0
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    puts "scan: chain $chain has [llength [dict get $chains $chain]] flops"
}
close $chain_file

# SAVE
write_db $layout_dir/5_scan_stitch.odb
write_def $layout_dir/5_scan_stitch.def
