source flow/common/settings.tcl
source flow/common/corners.tcl
source flow/vlsu/settings.tcl
source tools/layout_hooks.tcl
open_stage_at 6_route $repair_corners
set block [ord::get_db_block]

# pins of the worst path between two ports, in order
proc path_pins {from to} {
  set path [lindex [find_timing_paths -from [get_ports $from] -to [get_ports $to] -path_delay max] 0]
  return [lmap point [get_property $path points] {get_property $point pin}]
}

# Each gate on the path, and the buffer in front of the output port, is joined
# to the net of the gate or input buffer before it, past the buffers between
# them, which keep their other loads. Returns the nets whose pins changed.
proc join_port_path {from to} {
  set pins [path_pins $from $to]
  set last_cell [get_full_name [get_cells -of_objects [lindex $pins end-1]]]
  set driver_net ""
  set changed {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set keep [expr {$driver_net eq "" || ![string match "BUF*" [get_property $cell ref_name]] ||
                    [get_full_name $cell] eq $last_cell}]
    if {[get_property $pin direction] ne "input"} {
      if {$keep} {
        set driver_net [get_nets -of_objects $pin]
      }
    } elseif {$keep && $driver_net ne ""} {
      set net [get_nets -of_objects $pin]
      if {[get_full_name $net] ne [get_full_name $driver_net]} {
        disconnect_pin $net $pin
        connect_pin $driver_net $pin
        lappend changed [get_full_name $net] [get_full_name $driver_net]
      }
    }
  }
  puts "eco: [expr {[llength $changed] / 2}] pins of the path from $from to $to joined past its buffers"
  return $changed
}

# Paths between two ports have 116 ps inside the unit at the slow corner.
# Placement buffered the gate between rf_op_store and rf_op_ready at the end
# of five buffers on each side, and no repair took the chains apart (run
# vlsu_20): the gates are joined straight to the port buffers and rerouted.
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
set changed {}
foreach {from to} {rf_op_store rf_op_ready} {
  lappend changed {*}[join_port_path $from $to]
}
foreach name [lsort -unique $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $results/6_eco.drc -droute_end_iter $route_end_iterations -verbose 1

# The last setup, hold and slew misses are repaired on the routed database,
# timed on extracted parasitics and routed again in rounds, and the routing's
# last rule markers are mended. scan_en is held low, as in func capture and
# as every earlier repair of setup: left free, its paths to the scan flops'
# enables, which shift times at 10 ns, read 1.7 ns late at 1 GHz (run vlsu_19).
set_extraction_rules_file $extraction_rules
repair_routed_layout $extraction_rules $setup_margin $hold_margin
unset_case_analysis [get_ports scan_en]
extract_parasitics
report_stage 6_eco $repair_corners
save_stage 6_eco
