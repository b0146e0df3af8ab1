source flow/common/settings.tcl
source flow/common/corners.tcl
source flow/vlsu/settings.tcl
source tools/layout_hooks.tcl
source tools/placement_hooks.tcl

read_corner_libraries $repair_corners
read_db $results/4_place.odb
read_sdc $::env(SDC_FILE)
set_estimates
set block [ord::get_db_block]

# a buffer at every port, so that no port meets logic directly
buffer_ports -buffer_cell $port_buffer
detailed_placement

# The clock enters at the middle of the south edge. The tree builder runs its
# trunk from there to the centre of the sinks, which is the die's centre, and
# takes the partitions' and the sensor's insertion from their views, so that
# their clock pins are driven early by that much.
clock_tree_synthesis {*}$clock_tree_options \
  -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

# The tree builder lines the partitions' latest sinks, their SRAM clocks, up
# with the top's registers, which leaves the partitions' flops 40 to 80 ps
# early. Buffers in front of each partition's clock pin take that back
# towards the middle of the unit's skew window.
foreach partition [get_cells -filter "ref_name == $partition_master" *] {
  set clock_pin [get_pins [get_full_name $partition]/clk]
  foreach cell $partition_clock_delay {
    insert_buffer -buffer_cell $cell -load_pins $clock_pin -buffer_name "[get_full_name $partition]_clock_delay"
  }
}
detailed_placement

read_constraints_with_tree $::env(SDC_FILE)
estimate_parasitics -placement
report_stage 5_cts_tree $repair_corners

# Setup repair with scan_en held low, as in placement, and like it without
# moving a buffer: the full repair took out 7,034 of placement's repeaters and
# put in 5,394 others, and the global route after the tree then overflowed by
# 44,268 tracks where placement's own route had 3,005 (run vlsu_13). Slew
# repair runs with scan_en free, as in placement, so that its tree is buffered
# again: held low, the tree kept placement's buffers and 15 scan enable pins
# reached 400 ps against 320 ps once routed (run vlsu_21). Hold repair also
# runs with scan_en free, so that the shift paths are padded too.
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_setup_without_buffering $setup_margin
repair_setup_few_cells $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 5_cts $repair_corners
save_stage 5_cts
