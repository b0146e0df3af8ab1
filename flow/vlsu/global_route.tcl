source flow/common/settings.tcl
source flow/common/corners.tcl
source flow/vlsu/settings.tcl
source tools/placement_hooks.tcl
open_stage_at 5_cts $repair_corners

# global route, with the margins of placement
set_global_routing_layer_adjustment M2-M5 $lower_layer_adjustment
set_global_routing_layer_adjustment $bus_layers $bus_layer_adjustment
global_route -congestion_iterations 100 -congestion_report_file $results/6_global_route.congestion \
  -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage 6_global_route $repair_corners

# Setup is repaired on the routed estimates by sizing alone, with scan_en held
# low as in the tree stage. Slew and hold wait for the extracted parasitics of
# the ECO stage: on these estimates the slew repair took most wires over the
# partitions for ones that a neighbour could disturb and inserted 97,398
# buffers (run vlsu_19), as it had on run vlsu_05's overflowing route.
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
repair_setup_without_buffering $setup_margin
unset_case_analysis [get_ports scan_en]
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 6_global_repair $repair_corners
save_stage 6_global_route
