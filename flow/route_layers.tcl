# LAYERS
# met1 and met2 keep room for the pins of the cells. met3 and met4 reach
# no cell pin and keep little. With 30% kept on met1 the global route
# overflowed by one to four single met1 tracks among the merge compares,
# where met3 above had room, on most placements. With 25% it has none,
# and the detailed router still leaves no violation.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# Routes every net and returns the overflow in the router's final
# congestion table, and keeps the count of routed nets in ::routed_nets.
# The rounds that remove overflow go on to their limit: left to end early,
# the router stopped with a few tracks over, each still gaining in every
# round.
proc route_all {report} {
    tee -variable log [list global_route -allow_congestion -verbose -congestion_iterations 100 \
        -congestion_report_file $report]
    if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
        error "no congestion table in the global route log"
    }
    if {![regexp {Routed nets: (\d+)} $log -> ::routed_nets]} {
        error "no count of routed nets in the global route log"
    }
    return $overflow
}
