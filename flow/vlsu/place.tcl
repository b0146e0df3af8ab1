source flow/common/settings.tcl
source flow/vlsu/settings.tcl
source tools/placement_hooks.tcl
open_stage 3_pins
set block [ord::get_db_block]

# Func capture holds scan_en low and shift runs at 10 ns, so placement and setup
# repair here take the enable as sign-off's func mode does. It is freed while
# repair_design buffers its tree for slew and fanout.
set_case_analysis 0 [get_ports scan_en]

# partition nets on the bus layers; the clock is left to the tree
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == $partition_master" *] \
  -filter "direction != internal"]
set bus_nets {}
foreach net [get_nets -of_objects $partition_pins] {
  if {[get_full_name $net] ni {clk scan_en}} {
    lappend bus_nets $net
  }
}
route_on_layers $bus_nets $bus_layers
puts "place: [llength $bus_nets] partition nets on $bus_layers"

# Registers of a pattern, with the inverters on their outputs, into one group.
# The scan flops have only QN, and a free inverter went to the farthest load:
# a top stage lane's went to the return queue in the east strip, and its wire
# to a western partition ran there and back.
proc keep_in_region {region group_name pattern} {
  set block [ord::get_db_block]
  set group [odb::dbGroup_create $region $group_name]
  set registers [get_cells -filter "is_sequential == true" $pattern]
  set outputs [get_nets -of_objects [get_pins -of_objects $registers -filter "direction == output"]]
  set loads [get_cells -of_objects [get_pins -of_objects $outputs -filter "direction == input"]]
  set inverters [get_cells -filter "ref_name =~ INV*" $loads]
  foreach cell [concat $registers $inverters] {
    $group addInst [$block findInst [get_full_name $cell]]
  }
  puts "place: [llength $registers] registers of $pattern and [llength $inverters] inverters in [$region getName]"
}

# a region of boxes, each {x0 y0 x1 y1} in database units, holding groups of registers
proc keep_in_boxes {region_name boxes groups} {
  set region [odb::dbRegion_create [ord::get_db_block] $region_name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  foreach {group_name pattern} $groups {
    keep_in_region $region $group_name $pattern
  }
}

# The load crossbar's top stage reaches partitions at both ends of the die, so
# it is kept round the sensor at the centre of the spine, in the spine on both
# sides of it and the middle channel above and below it.
set sensor [$block findInst [get_full_name [get_cells -filter "ref_name == $sensor_master" *]]]
set sensor_box [$sensor getBBox]
set dbu [$block getDbUnitsPerMicron]
set centre_x [$sensor_box xCenter]
set centre_y [$sensor_box yCenter]
set spine_half [expr {round(($spine / 2 + $centre_shift_y) * $dbu)}]
set channel_half [expr {round(($middle_channel / 2 + $centre_shift_x) * $dbu)}]
set spine_reach [expr {round($centre_spine_reach * $dbu)}]
set channel_reach [expr {round($centre_channel_reach * $dbu)}]
keep_in_boxes spine_centre [list \
  [list [expr {$centre_x - $spine_reach}] [expr {$centre_y - $spine_half}] \
    [expr {$centre_x + $spine_reach}] [expr {$centre_y + $spine_half}]] \
  [list [expr {$centre_x - $channel_half}] [expr {$centre_y + $spine_half}] \
    [expr {$centre_x + $channel_half}] [expr {$centre_y + $spine_half + $channel_reach}]] \
  [list [expr {$centre_x - $channel_half}] [expr {$centre_y - $spine_half - $channel_reach}] \
    [expr {$centre_x + $channel_half}] [expr {$centre_y - $spine_half}]]] $centre_registers

# Each store row register feeds only the two partitions of its column, so it is
# kept in the spine between them, over the width of the upper one.
set column 0
foreach {group_name pattern} $column_registers {
  set upper [[$block findInst u_bank$column] getBBox]
  set lower [[$block findInst u_bank[expr {$column + 4}]] getBBox]
  keep_in_boxes column_$column [list [list [$upper xMin] [$lower yMax] [$upper xMax] [$upper yMin]]] \
    [list $group_name $pattern]
  incr column
}

# The return credits' registers stay by their dma_ ports in the south-east
# corner. Left free, they and the fill line's were drawn towards the centre and
# missed the ports' 550 ps input delay by 84 ps.
set core [$block getCoreArea]
keep_in_boxes east_corner [list [list [expr {[$core xMax] - round($edge_strip * $dbu)}] [$core yMin] \
  [$core xMax] [expr {[$core yMin] + round($east_corner_reach * $dbu)}]]] $east_registers

# The fill line's word select and the drain line's capture stand at the east
# end of the spine, where the fill words and the drain words turn along it.
# Held in the corner, the select left about 50 ps on the way to column 0.
set spine_end_half [expr {round($spine_end_reach * $dbu)}]
keep_in_boxes east_spine_end [list [list [expr {[$core xMax] - round($edge_strip * $dbu)}] \
  [expr {$centre_y - $spine_end_half}] [$core xMax] [expr {$centre_y + $spine_end_half}]]] $spine_end_registers

# The store intake's occupancy counts feed rf_st_ready on the west edge and
# dma_fill_ready on the east through logic alone, with 570 and 420 ps for it.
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

# long nets join the buses before they are buffered
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$net getTermBBox]
  if {max([$box dx], [$box dy]) > $long_net_span * [$block getDbUnitsPerMicron]} {
    lappend long_nets [get_nets [$net getName]]
  }
}
route_on_layers $long_nets $bus_layers
puts "place: [llength $long_nets] nets over $long_net_span um on $bus_layers"

estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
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
