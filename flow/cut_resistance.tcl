# CUT RESISTANCE
# The platform's wire settings give via3 and via4 a tenth and a hundredth of
# the kit's resistance, so each cut layer takes the value of the kit's
# nominal technology LEF, as sign-off's extraction does. With the platform's
# values the address nets, which change between met3 and met4 about a
# hundred times, read up to 18 ps less slew at the SRAM pins than sign-off.
set channel [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set kit_lef [read $channel]
close $channel
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set name [$layer getName]
    set start [string first "\nLAYER $name\n" $kit_lef]
    set end [string first "\nEND $name\n" $kit_lef $start]
    if {$start < 0 || $end < 0
            || ![regexp {\n\s*RESISTANCE ([0-9.]+) ;} [string range $kit_lef $start $end] -> ohms]} {
        error "cut_resistance: the kit's technology LEF has no resistance for $name"
    }
    $layer setResistance $ohms
}
