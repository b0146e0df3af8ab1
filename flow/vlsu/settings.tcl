# partitions in two columns of four rows, their long edges on two horizontal
# spines; the west column in R0 and MX, the east column mirrored in MY and
# R180, so that every partition's crossbar end faces the middle channel
set partition_master vlsu_bank
set west_east_strip 8.880
set spine 12.000
set back_channel 12.000
set middle_channel 12.000
set core_margin 0.540

# The four partitions round the centre turn about 3 um to clear the sensor
# body: the west column moves up and the east column down, the second row
# left and the third row right. Columns stand on the 0.048 um M5 pitch, so
# the partitions' M5 pins fall on the top's tracks in both mirror images, and
# the sensor stands on the M6 pitch. The turn leaves 88 nm or more between
# the sensor and each partition, whose M1 to M5 obstructions need 72 nm as
# wide metal: at 3.024 and 3.040 um they stood 12 to 56 nm apart, and
# detailed routing marked them (run vlsu_19). The strips shrink by as much,
# so that none is wider than 12 um after the turn.
set sensor_master thermal_droop_sensor
set centre_shift_x 3.120
set centre_shift_y 3.104
set north_south_strip 8.896
set column_pitch 0.048
set sensor_pitch 0.064
set sensor_halo 4.000
set macro_halo 1.000

# routing: partitions keep M1 to M5, the top adds M6 and M7, M8 and M9 carry power
set signal_layers M2-M7
set clock_layers M4-M7
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}

# port edges
set west_ports {rf_*}
set east_ports {dma_*}
set south_ports {reg_* clk clk_reg rst_n rst_reg_n scan_*}
set port_corner_avoidance 12.000
# lane n's bits of these buses stand within this reach of the spine that
# partition n faces
set west_lane_buses {rf_st_data rf_ld_data}
set east_lane_buses {dma_fill_data dma_return_data}
set lane_pin_reach 30.0

# scan chains: clock port, scan_in and scan_out bit
set scan_chains {
  {clk 16}
  {clk 17}
  {clk 18}
  {clk 19}
  {clk_reg 20}
}
set scan_strip_width 10.000
# a chain takes the flops of one clock gate within a square of this side as one
# stretch, so that few shift hops pass between branches of the tree
set scan_gate_square 60.000

set placement_density 0.70
# registers kept in a region fill this share of its boxes, each box at least
# two flops wide and ten rows high
set region_density 0.50
set region_least_side 2.700
# the sensor interface's registers stand within this reach of the sensor's pins
set sensor_register_reach 4.000

# Both crossbars' stages are placed freely (free). The wiring budget also
# weighs them kept in the middle channel by lane and bank, 25 um or more from
# the sensor body (middle), in the back channel (back) or in the spines in
# front of each partition (spine), from these register names.
set crossbar_stage_site free
set lane_registers {
  u_load_crossbar.top_data* 64
  u_load_crossbar.top_valid* 1
  u_load_crossbar.top_tag* 3
  u_load_crossbar.top_row* 3
}
set bank_stage_registers {u_store_crossbar.g_path\[%d\].stage*}
set sensor_keepaway 25.0

# The DMA port's control registers and the dma_ ports that are not lane
# buses stand in the east strip within this reach of the die's middle, which
# the lane buses leave free. Run vlsu_20 placed the credit, drain order and
# waiting-line registers by the south-east corner, 150 um from
# dma_return_ready, and missed its paths by 76 ps.
set east_registers {
  drain_credits u_dma_port.drain_used*
  return_credits u_dma_port.return_used*
  waiting_lines u_dma_port.lines_waiting*
  drain_order u_dma_port.drain_xor*
  read_order u_dma_port.xor_read*
  write_order u_dma_port.xor_write*
}
set east_control_reach 24.0

# the edge queues, each in the strip beside its ports
set edge_queues {
  west_queue u_writeback.u_west_queue.* west
  return_queue u_dma_port.u_return_queue.* east
}

# lane buffer occupancy and rows owed, read by the rf_ and the dma_ ready
# outputs, from 12 to 42 um east of the die's centre in the south strip
set occupancy_registers {
  buffer_occupancy u_store_intake.occupancy*
  rows_owed u_store_intake.rows_owed*
}
set occupancy_offsets {12.0 42.0}
set occupancy_height 5.4

# Over the partitions the top has only M6 and M7, which the wiring budget
# counts. No net is held to them. Held there, the nets to the partitions and
# every net longer than 70 um gave each repeater in a channel a via stack from
# M1 to M6 and M7 at both pins, and detailed routing rested with over 200,000
# violations in the channels (runs vlsu_09 to vlsu_19); free, the route closed
# (run vlsu_19).
set bus_layers M6-M7

# M6 and M7 carry long straight buses, which detailed routing packs more tightly
set lower_layer_adjustment 0.25
set bus_layer_adjustment 0.15

# supply straps: width, spacing and pitch
set strap_m5 {0.120 0.072 5.400}
# a rail end's pair of M5 straps stands this far inside the rail's end
set rail_end_gap 0.200
set strap_m6 {0.288 0.096 21.600}
# M6 pairs over a partition, from its spine edge, between its pin rows
set partition_pair_offset 12.600
set strap_m7 {0.544 0.128 10.800}
set strap_m8 {1.600 1.000 5.400}
set strap_m9 {1.600 1.000 5.400}

# port buffers, in the flops' flavour
set port_buffer BUFx2_ASAP7_75t_L
# repeaters for the last pins over a slew or capacitance limit
set limit_buffer BUFx12f_ASAP7_75t_SL

# clock tree, on M5 to M7 wires; ps as in the constraints
# Port registers must sit within 30 ps of the mean arrival, which bounds the skew.
set clock_max_slew 60
set clock_max_skew 30
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 24
set clock_cluster_diameter 20
# in front of each partition's clock pin, about 30 ps at the slow corner
set partition_clock_delay {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}

# repair: setup at the slow corner, hold at both. Setup is repaired and
# reported with scan_en low, as in func capture, and hold with it free.
set setup_held_low scan_en
set repair_corners {slow fast}
set setup_margin 10
set hold_margin 10

# detailed routing stops after this many rounds, with what it has left written out
set route_end_iterations 30

# fill
set filler_masters [concat {*}[lmap flavour $flavours {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
