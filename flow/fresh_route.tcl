set input_db $::env(FRESH_ROUTE_DB)
source flow/open.tcl
source flow/route_layers.tcl

# FRESH ROUTE
# The routes that the flow hands on grew from the first global route
# through the updates of each repair. Every net of the final placement is
# routed here once more from nothing, and its overflow is reported beside
# the flow's own. Nothing is saved.
set overflow [route_all $::env(LAYOUT_DIR)/congestion_fresh.rpt]
puts "fresh_route: overflow $overflow tracks in a fresh global route of [file tail $input_db]"
