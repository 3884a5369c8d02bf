set input_db $::env(LAYOUT_DIR)/2_pdn.odb
source flow/open.tcl
source flow/scan.tcl
set layout_dir $::env(LAYOUT_DIR)
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every flop becomes its muxed-D twin under the same name: D, Q, CLK, reset
# and set keep their nets, SCE joins scan_en, and SCD waits for the stitch.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {__e?df} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    set old_master [[$inst getMaster] getName]
    set new_master [$db findMaster [regsub {__(e?df)} $old_master {__s\1}]]
    if {$new_master eq "NULL"} {
        error "scan: $old_master has no muxed-D twin"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $new_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    dict incr swapped [$new_master getName]
}
dict for {master count} $swapped {
    puts "scan: $count $master"
}

# SYNCHRONIZERS
# The nets between the stages of a synchronizer stay without buffers, which
# would eat into the time that the first stage has to settle.
set synchronizers [synchronizers [flop_domains]]
foreach stages $synchronizers {
    foreach inst [lrange $stages 0 end-1] {
        [[$inst findITerm Q] getNet] setDoNotTouch 1
    }
    puts "scan: synchronizer [join [lmap inst $stages { $inst getName }] { > }]"
}

# SAVE
write_db $layout_dir/3_scan_swap.odb
write_def $layout_dir/3_scan_swap.def
