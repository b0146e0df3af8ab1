source flow/common/settings.tcl
source flow/common/corners.tcl
source flow/vlsu/settings.tcl
source tools/layout_hooks.tcl
open_stage_at 6_global_route $repair_corners

# A trial detailed routing of a copy of the global route, with the route's own
# margins: the violations that it expects and the crowded places, worst first.
# It judges a floorplan or placement in a few minutes, where the global route's
# overflow does not: run vlsu_16 overflowed by 800 tracks and its detailed
# routing rested with 237,119 violations.
set_global_routing_layer_adjustment M2-M5 $lower_layer_adjustment
set_global_routing_layer_adjustment $bus_layers $bus_layer_adjustment
report_routability $results/6_global_route.routability
