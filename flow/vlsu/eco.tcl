source flow/common/settings.tcl
source flow/common/corners.tcl
source flow/vlsu/settings.tcl
source tools/layout_hooks.tcl

# input ports ask for 10 ps more than their budgets (constraints)
set ::env(PORT_INPUT_MARGIN) 10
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

# Hold repair delays a whole fanout where only some of its endpoints need
# it. The return queue's read copies missed setup by 17.5 ps behind hold
# buffers whose own endpoints had 130 ps of hold in hand, while their
# siblings had 26 (run vlsu_22). On each setup miss, the load after a hold
# buffer is joined to the buffer's input net where its hold slack covers the
# buffer's delay and the margin; a buffer left without loads is removed.
# Returns the nets whose pins changed.
proc bypass_hold_buffers {hold_margin} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set points [get_property $path points]
    for {set index 1} {$index < [llength $points] - 1} {incr index} {
      set output [get_property [lindex $points $index] pin]
      set cell [get_cells -quiet -of_objects $output]
      if {$cell eq "" || [get_property $output direction] ne "output" ||
          ![string match hold* [get_full_name $cell]] || ![string match BUF* [get_property $cell ref_name]]} {
        continue
      }
      set before [lindex $points [expr {$index - 1}]]
      set delay [expr {[get_property [lindex $points $index] arrival] - [get_property $before arrival]}]
      dict set candidates [get_full_name [get_property [lindex $points [expr {$index + 1}]] pin]] \
        [list [get_full_name $cell] [get_full_name [get_property $before pin]] [get_full_name $output] $delay]
    }
  }
  set changed {}
  set joined 0
  dict for {load_name candidate} $candidates {
    lassign $candidate cell_name input_name output_name delay
    set load [get_pins -quiet $load_name]
    set output [get_pins -quiet $output_name]
    if {$load eq "" || $output eq "" ||
        [get_full_name [get_nets -of_objects $load]] ne [get_full_name [get_nets -of_objects $output]] ||
        [get_property $load slack_min] - $delay < $hold_margin} {
      continue
    }
    set from_net [get_nets -of_objects [get_pins $input_name]]
    set to_net [get_nets -of_objects $load]
    disconnect_pin $to_net $load
    connect_pin $from_net $load
    lappend changed [get_full_name $from_net] [get_full_name $to_net]
    incr joined
    if {[llength [get_pins -quiet -of_objects $to_net -filter "direction == input"]] == 0} {
      set to_name [get_full_name $to_net]
      delete_instance [get_cells $cell_name]
      delete_net [get_nets $to_name]
    }
  }
  puts "eco: $joined loads of hold buffers on setup misses joined past them"
  return $changed
}

# Each pin that repair left over the slew or capacitance limit gets a
# repeater: a load halfway along the wire from its driver, a driver's whole
# net beside it. A BUFx16f drove 146 um of wire to one load alone, and the
# sensor's code output drove 25 fF against its 20 fF (run vlsu_22).
# Returns the nets whose pins changed.
proc buffer_limit_violators {buffer_cell} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} {
      lappend pins $name
    }
  }
  set changed {}
  set index 0
  foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "eco: no pin $name from the limit report"
    }
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    lassign [pin_location $driver] driver_x driver_y
    if {[get_property $pin direction] eq "input"} {
      lassign [pin_location $pin] load_x load_y
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
        -location [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]] \
        -buffer_name eco_limit_$index -net_name eco_limit_net_$index
    } else {
      insert_buffer -buffer_cell $buffer_cell -net $net -location [list $driver_x $driver_y] \
        -buffer_name eco_limit_$index -net_name eco_limit_net_$index
    }
    lappend changed [get_full_name $net]
    incr index
  }
  puts "eco: $index repeaters for pins over the slew or capacitance limit"
  return $changed
}

# centre of a cell's pin, in um
proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

# the new cells legalized, all others held where they stand
proc legalize_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_limit_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# wires of changed nets taken off for the router
proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# routed parasitics for the edits' timing
proc time_routed_wires {extraction_rules spef} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
  read_spef $spef
}

# Paths between two ports have 116 ps inside the unit at the slow corner.
# Placement buffered the gate between rf_op_store and rf_op_ready at the end
# of five buffers on each side, and no repair took the chains apart (run
# vlsu_20): the gates are joined straight to the port buffers and rerouted.
set_case_analysis 0 [get_ports scan_en]
set_extraction_rules_file $extraction_rules
time_routed_wires $extraction_rules $results/6_eco_routed.spef
global_route -start_incremental
set changed {}
foreach {from to} {rf_op_store rf_op_ready} {
  lappend changed {*}[join_port_path $from $to]
}
lappend changed {*}[bypass_hold_buffers $hold_margin]
destroy_wires $changed
global_route -end_incremental
detailed_route -output_drc $results/6_eco.drc -droute_end_iter $route_end_iterations -verbose 1

# The last setup, hold and slew misses are repaired on the routed database,
# timed on extracted parasitics and routed again in rounds, and the routing's
# last rule markers are mended. scan_en is held low, as in func capture and
# as every earlier repair of setup: left free, its paths to the scan flops'
# enables, which shift times at 10 ns, read 1.7 ns late at 1 GHz (run vlsu_19).
# Flat timing counts the port budgets from the mean clock arrival at all the
# unit's registers, which the partitions' trees put 14 ps after the top's own
# at the slow corner, and an input path 13.6 ps inside the top's constraints
# missed flat timing by 0.5 ps (run vlsu_24). The rounds repair setup to this
# margin.
set eco_setup_margin 30
repair_routed_layout $extraction_rules $eco_setup_margin $hold_margin

time_routed_wires $extraction_rules $results/6_eco_repaired.spef
global_route -start_incremental
set changed [buffer_limit_violators $limit_buffer]
legalize_new_cells

# The rounds buffer the rf_op_store net again for its other loads, which left
# three repeaters on the path to rf_op_ready and the path 0.3 ps short (run
# vlsu_30), so its gates are joined past them once more.
foreach {from to} {rf_op_store rf_op_ready} {
  lappend changed {*}[join_port_path $from $to]
}
destroy_wires $changed
global_route -end_incremental
detailed_route -output_drc $results/6_eco_limits.drc -droute_end_iter $route_end_iterations -verbose 1
puts "eco: [mend_route_markers] markers left after the repeaters"
unset_case_analysis [get_ports scan_en]
extract_parasitics
report_stage 6_eco $repair_corners
save_stage 6_eco
