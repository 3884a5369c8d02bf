set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_lef $sram_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Each overflowing gcell edge of the report is drawn as a met5 obstruction,
# grown by a few microns to show at this scale. The database is not saved.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set met5 [[[ord::get_db] getTech] findLayer met5]
set grow 5.0
set report [open $::env(CONGESTION_REPORT)]
set markers 0
while {[gets $report line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        odb::dbObstruction_create $block $met5 \
            [expr {round(($x1 - $grow) * $dbu)}] [expr {round(($y1 - $grow) * $dbu)}] \
            [expr {round(($x2 + $grow) * $dbu)}] [expr {round(($y2 + $grow) * $dbu)}]
        incr markers
    }
}
close $report
puts "congestion_picture: $markers overflowing gcell edges"

save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Instances/Physical/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_PNG)
