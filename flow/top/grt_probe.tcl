# A global-route probe: the router's overflow on a placed or clock-tree
# database, with the route stage's layers and a layer adjustment given per
# layer, so that a floorplan or placement idea is judged before the route
# stage. It writes nothing back.
#   PROBE_INPUT       database under TOP_DIR
#   PROBE_ADJUSTMENT  pairs of layer and adjustment, such as "M2 0.25 M3 0.25 M4 0.1"
#   PROBE_ROUNDS      overflow-removal rounds
#   PROBE_REPORT      congestion report path
set ::env(STAGE_INPUT) $::env(PROBE_INPUT)
source flow/top/load.tcl
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
foreach {layer adjustment} $::env(PROBE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations $::env(PROBE_ROUNDS) \
  -congestion_report_file $::env(PROBE_REPORT) -verbose
