set input_db $::env(LAYOUT_DIR)/1_floorplan.odb
source flow/open.tcl
set layout_dir $::env(LAYOUT_DIR)
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# CORE GRID
# met5 carries the supply along the strip from both ends, so its straps are
# twice the minimum width.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The SRAMs bring vccd1 and vssd1 up as met4 rings, which take vias from
# the met5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo {5 5 5 5} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# SUPPLY PINS
# The block is fed only where the chip grid meets it, so each met5 strap
# ends in a pin on the west and on the east edge, and has no other pin.
set die [$block getDieArea]
set met5 [[[ord::get_db] getTech] findLayer met5]
foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set pins 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
            set strap_width [expr {[$wire yMax] - [$wire yMin]}]
            foreach {x1 x2} [list \
                    [$die xMin] [expr {[$die xMin] + $strap_width}] \
                    [expr {[$die xMax] - $strap_width}] [$die xMax]] {
                if {[$wire xMin] > $x1 || [$wire xMax] < $x2} continue
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $met5 $x1 [$wire yMin] $x2 [$wire yMax]
                $bpin setPlacementStatus FIRM
                incr pins
            }
        }
    }
    if {$pins == 0} {
        error "pdn: no met5 strap of $net_name reaches the die edge"
    }
    puts "pdn: $net_name has $pins pins on the west and east edges"
}

# CHECKS
foreach net_name {VPWR VGND} {
    if {![check_power_grid -net $net_name]} {
        error "pdn: $net_name has shapes that do not reach its pins"
    }
}

# SAVE
write_db $layout_dir/2_pdn.odb
write_def $layout_dir/2_pdn.def
