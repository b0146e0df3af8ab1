# options and checks of the layout tool that OpenROAD lacks, for the flow's stage scripts

# the tree builder spends skew on timing unless it is bounded
set clock_tree_options [list -max_slew $clock_max_slew -max_skew $clock_max_skew]

# opens, loops and rule markers on the routed wires
proc check_routed_wiring {drc_file} {
  check_wiring
  detailed_route -check_only -output_drc $drc_file
}

# The layout tool's trial detailed routing of a copy of the global route: the
# violations that it expects and the crowded places, worst first, in a file
proc report_routability {report_file} {
  set routes [check_routability -allow_congestion -report_file $report_file]
  set channel [open $report_file]
  set expected 0
  set places 0
  foreach {match count} [regexp -all -inline {comment: (\d+) violations} [read $channel]] {
    incr expected $count
    incr places
  }
  close $channel
  puts "routability: [expr {$routes ? {routes} : {does not route}}], $expected violations expected in $places crowded places"
}

# Setup, hold and slew repair on the extracted parasitics of a routed layout,
# with detailed routing after each round, then the router's last markers mended
proc repair_routed_layout {extraction_rules setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules]
  puts "eco: [finish_route] markers left"
}

# the router's last markers mended; returns how many are left
proc mend_route_markers {} {
  return [finish_route]
}
