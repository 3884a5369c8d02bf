set input_db $::env(FRESH_ROUTE_DB)
source flow/open.tcl
source flow/route_layers.tcl
set block [ord::get_db_block]

# FRESH ROUTE
# The routes that the flow hands on grew from the first global route
# through the updates of each repair. Every net of the final placement is
# routed here once more from nothing, and its overflow is reported beside
# the flow's own. The router leaves a net with wires alone, so the
# detailed wires and the fill go first. Nothing is saved.
remove_fillers
set signal_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr signal_nets
    }
}

set overflow [route_all $::env(LAYOUT_DIR)/congestion_fresh.rpt]
set routed $::routed_nets
if {$routed < 0.95 * $signal_nets} {
    error "fresh_route: the router routed $routed of $signal_nets signal nets"
}
puts "fresh_route: overflow $overflow tracks in a fresh global route of [file tail $input_db] ($routed of $signal_nets signal nets)"
