source flow/common/settings.tcl
source flow/common/corners.tcl
source flow/vlsu/settings.tcl
open_stage_at 6_global_route $repair_corners

# detailed route, from the guides saved with the global route
detailed_route -output_drc $results/6_route.drc -droute_end_iter $route_end_iterations -verbose 1

# The router's rounds can leave a short where two nets pass a corner of the
# sensor's obstruction (run vlsu_26), and the ECO stage's extraction refuses
# a layout with a short. The nets of every marker left are routed again from
# new guides.
set channel [open $results/6_route.drc]
set marker_nets [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $channel]]]
close $channel
if {[llength $marker_nets] > 0} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $marker_nets {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/6_route.drc -droute_end_iter $route_end_iterations -verbose 1
}
save_stage 6_route
