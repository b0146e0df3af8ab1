source flow/common/settings.tcl
source flow/vlsu/settings.tcl
source tools/placement_hooks.tcl
open_stage 3_pins
set block [ord::get_db_block]

# Func capture holds scan_en low and shift runs at 10 ns, so placement and setup
# repair here take the enable as sign-off's func mode does. It is freed while
# repair_design buffers its tree for slew and fanout.
set_case_analysis 0 [get_ports scan_en]

# Registers, with the inverters on their outputs, as database instances.
# The scan flops have only QN, and a free inverter went to the farthest load:
# a top stage lane's went to the return queue in the east strip, and its wire
# to a western partition ran there and back.
proc with_output_inverters {registers} {
  set block [ord::get_db_block]
  set outputs [get_nets -of_objects [get_pins -of_objects $registers -filter "direction == output"]]
  set loads [get_cells -of_objects [get_pins -of_objects $outputs -filter "direction == input"]]
  set inverters [get_cells -filter "ref_name =~ INV*" $loads]
  return [lmap cell [concat $registers $inverters] {$block findInst [get_full_name $cell]}]
}

# registers of a pattern
proc registers_of {pattern} {
  return [get_cells -filter "is_sequential == true" $pattern]
}

# Global placement keeps every other cell out of a region, so each box is
# narrowed across its short side (y of a wide box, x of a tall one), about its
# centre line, to the room that its groups need at the region density, but
# never under the least side.
proc fit_boxes {boxes area density least} {
  set total 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set total [expr {$total + double($x1 - $x0) * ($y1 - $y0)}]
  }
  set scale [expr {min(1.0, $area / $density / $total)}]
  set fitted {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set low [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 0}]
    set high [expr {$low + 2}]
    set side [expr {[lindex $box $high] - [lindex $box $low]}]
    set middle [expr {([lindex $box $low] + [lindex $box $high]) / 2}]
    set half [expr {min($side / 2, max(round($side * $scale / 2), $least / 2))}]
    lset box $low [expr {$middle - $half}]
    lset box $high [expr {$middle + $half}]
    lappend fitted $box
  }
  return $fitted
}

# a region of boxes, each {x0 y0 x1 y1} in database units, holding groups,
# each given as a name, its registers and a label
proc keep_in_region {region_name boxes groups} {
  set block [ord::get_db_block]
  set members {}
  set area 0.0
  foreach {group_name registers label} $groups {
    set cells [with_output_inverters $registers]
    dict set members $group_name $cells
    foreach inst $cells {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }

  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType INCLUSIVE
  set least [expr {round($::region_least_side * [$block getDbUnitsPerMicron])}]
  foreach box [fit_boxes $boxes $area $::region_density $least] {
    odb::dbBox_create $region {*}$box
  }

  foreach {group_name registers label} $groups {
    set group [odb::dbGroup_create $region $group_name]
    set cells [dict get $members $group_name]
    foreach inst $cells {
      $group addInst $inst
    }
    puts "place: [llength $registers] registers of $label and [expr {[llength $cells] - [llength $registers]}] inverters in $region_name"
  }
}

# a region of boxes holding groups of registers, each given by a pattern
proc keep_in_boxes {region_name boxes groups} {
  set named {}
  foreach {group_name pattern} $groups {
    lappend named $group_name [registers_of $pattern] $pattern
  }
  keep_in_region $region_name $boxes $named
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc box_of {name} {
  return [[[ord::get_db_block] findInst $name] getBBox]
}

# Both crossbars' stages and their muxes are left to the placer. Kept in the
# middle channel beside the sensor, without their muxes the muxes of every
# lane went to the free north end of the channel (run vlsu_12), and with them
# the channel's middle overflowed by 62,906 tracks (run vlsu_13's first
# placement); placed freely they spread along the whole channel.
if {$crossbar_stage_site ne "free"} {
  error "place: crossbar stages in the $crossbar_stage_site are weighed by the wiring budget only"
}
set sensor_box [box_of [get_full_name [get_cells -filter "ref_name == $sensor_master" *]]]
set centre_x [$sensor_box xCenter]

# The DMA port's control registers stay by their dma_ ports in the middle of
# the east edge. Left free, the credits and the fill line's were drawn towards
# the centre and missed the ports' 550 ps input delay by 84 ps.
set strip [expr {round($west_east_strip * $dbu)}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set reach [expr {round($east_control_reach * $dbu)}]
keep_in_boxes east_control [list [list [expr {[$core xMax] - $strip}] [expr {$middle_y - $reach}] \
  [$core xMax] [expr {$middle_y + $reach}]]] $east_registers

# The sensor interface's registers stand beside the sensor's pins, west of
# its halo. Left free, they went to the register port on the south edge, and
# the sensor's code outputs, which may drive 20 fF, drove 25 fF of wire to a
# buffer whose route went 100 um round the partitions' corners (run vlsu_22).
set pin_heights {}
foreach iterm [[$block findInst [get_full_name [get_cells -filter "ref_name == $sensor_master" *]]] getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
    lappend pin_heights [[$iterm getBBox] yMin] [[$iterm getBBox] yMax]
  }
}
set sensor_west [expr {[$sensor_box xMin] - round($sensor_halo * $dbu)}]
set sensor_reach [expr {round($sensor_register_reach * $dbu)}]
keep_in_boxes sensor_registers [list [list [expr {$sensor_west - $sensor_reach}] \
  [expr {[tcl::mathfunc::min {*}$pin_heights] - $sensor_reach}] $sensor_west \
  [expr {[tcl::mathfunc::max {*}$pin_heights] + $sensor_reach}]]] [list sensor_interface u_sensor_interface.*]

# The edge queues hold the rows and lines that wait for their ports, so they
# stay in the strips beside them. Left free, their entries spread over the
# spines and the back channel, and their buses crossed the die.
foreach {group_name pattern side} $edge_queues {
  if {$side eq "west"} {
    set box [list [$core xMin] [$core yMin] [expr {[$core xMin] + $strip}] [$core yMax]]
  } else {
    set box [list [expr {[$core xMax] - $strip}] [$core yMin] [$core xMax] [$core yMax]]
  }
  keep_in_boxes $group_name [list $box] [list $group_name $pattern]
}

# The store intake's occupancy and owed rows feed rf_st_ready on the west edge
# and dma_fill_ready on the east through logic alone, with 570 and 420 ps for it.
# They are held in the south strip east of the middle channel, which meets both;
# left in the western channel beside the intake, they missed the east by 67 ps.
lassign $occupancy_offsets west_offset east_offset
keep_in_boxes south_occupancy [list [list [expr {$centre_x + round($west_offset * $dbu)}] [$core yMin] \
  [expr {$centre_x + round($east_offset * $dbu)}] [expr {[$core yMin] + round($occupancy_height * $dbu)}]]] \
  $occupancy_registers

set_global_routing_layer_adjustment M2-M5 $lower_layer_adjustment
set_global_routing_layer_adjustment $bus_layers $bus_layer_adjustment

global_placement -timing_driven -density $placement_density

# The regions guide global placement only. Kept through legalization, they
# pushed the repair buffers that land in them up to 166 um away.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source flow/common/scan_stitch.tcl

# the chains' end inverters are new cells
global_connect

estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
# Setup repair here sizes cells and rebuilds logic but moves no buffers. In
# about half of the placement draws its buffering step exchanged some 5,000
# buffers, most of them along the spines, and the first global routes then
# overflowed a third more. The tree stage buffers again on its own estimates.
repair_setup_without_buffering
detailed_placement
check_placement

# placed timing
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $results/4_place.timing

save_stage 4_place

# congestion, from a global route that is not saved
global_route -verbose -allow_congestion -congestion_report_file $results/4_place.congestion
