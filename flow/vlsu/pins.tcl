source flow/common/settings.tcl
source flow/vlsu/settings.tcl
open_stage 2_power

# register-file ports west, DMA east, register port, clocks, resets and scan south
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Each lane's wide buses enter level with the spine that its partition faces,
# so that its rows and lines run along that spine and not across the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_ports {}
foreach lane {0 1 2 3 4 5 6 7} {
  set inst [$block findInst u_bank$lane]
  if {[$inst getOrient] in {R0 MY}} {
    set spine_y [[$inst getBBox] yMin]
  } else {
    set spine_y [[$inst getBBox] yMax]
  }
  set low [expr {double($spine_y) / $dbu - $lane_pin_reach}]
  set high [expr {double($spine_y) / $dbu + $lane_pin_reach}]
  foreach {side buses} [list left $west_lane_buses right $east_lane_buses] {
    set names {}
    foreach bus $buses {
      for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    }
    set_io_pin_constraint -pin_names $names -region "$side:$low-$high"
    lappend lane_ports {*}$names
  }
}

proc other_ports {patterns} {
  global lane_ports
  set names {}
  foreach name [port_names $patterns] {
    if {$name ni $lane_ports} {
      lappend names $name
    }
  }
  return $names
}
set_io_pin_constraint -pin_names [other_ports $west_ports] -region left:*
set middle [expr {double([[$block getDieArea] yCenter]) / $dbu}]
set_io_pin_constraint -pin_names [other_ports $east_ports] \
  -region right:[expr {$middle - $east_control_reach}]-[expr {$middle + $east_control_reach}]
set_io_pin_constraint -pin_names [port_names $south_ports] -region bottom:*
place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers \
  -exclude top:* -corner_avoidance $port_corner_avoidance

save_stage 3_pins
