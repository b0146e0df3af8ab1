# partitions in two rows of four, the upper row in R0 and the lower in MX,
# so that every pin edge faces the horizontal spine
set partition_master vlsu_bank
set edge_strip 12.000
set spine 12.000
set middle_channel 12.000
set outer_channel_narrow 6.000
set core_margin 0.540

# the four partitions round the centre turn about 3 um to clear the sensor body.
# Columns stand on the 0.144 um pitch common to the M3 and M5 tracks, and the
# sensor on the M6 pitch, so the shifts and strips below are a little off 3 and 9.
set sensor_master thermal_droop_sensor
set centre_shift_x 3.024
set centre_shift_y 3.040
set north_south_strip 8.960
set column_pitch 0.144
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

# The horizontal buses run on M6 in a band along the spine. M6 straps there are
# one pair every 21.6 um, about 4% of the band's tracks, since the partitions'
# spine ends draw their supply through them.
set bus_band 140.000

# scan chains: clock port, scan_in and scan_out bit
set scan_chains {
  {clk 16}
  {clk 17}
  {clk 18}
  {clk 19}
  {clk_reg 20}
}
set scan_strip_width 10.000

set placement_density 0.70

# the load crossbar's top stage reads and drives partitions at both ends of the
# die, so it is placed round the sensor, out to 56 um along the spine and 24 um
# up and down the middle channel
set centre_registers {
  load_stage u_load_crossbar.top_*
}
set centre_spine_reach 56.0
set centre_channel_reach 24.0

# each column's store row register, in the spine in front of its two partitions
set column_registers {
  store_column0 u_store_column0.st_*
  store_column1 u_store_column1.st_*
  store_column2 u_store_column2.st_*
  store_column3 u_store_column3.st_*
}

# east input registers held by their ports
set east_registers {
  return_credits u_dma_port.credits_used*
}
set east_corner_reach 24.0

# registers at the east end of the spine: the fill line's word select, and the
# drain line's capture from every partition
set spine_end_registers {
  fill_line u_dma_port.fill_xor*
  drain_capture u_dma_port.capture_*
}
set spine_end_reach 24.0

# store queue occupancy, read by the rf_ and the dma_ ready outputs, from 12 to
# 42 um east of the die's centre in the south strip
set occupancy_registers {
  queue_occupancy u_store_intake.used*
  store_count u_store_intake.store_count*
}
set occupancy_offsets {12.0 42.0}
set occupancy_height 5.4

# nets to the partitions, and any longer than one partition width once placed,
# are estimated and routed on the bus layers
set bus_layers M6-M7
set long_net_span 70.0

# M6 and M7 carry long straight buses, which detailed routing packs more tightly
set lower_layer_adjustment 0.25
set bus_layer_adjustment 0.15

# supply straps: width, spacing and pitch
set strap_m5 {0.120 0.072 5.400}
set strap_m6 {0.288 0.096 21.600}
set strap_m7 {0.544 0.128 10.800}
set strap_m8 {1.600 1.000 21.600}
set strap_m9 {1.600 1.000 10.800}

# port buffers, in the flops' flavour
set port_buffer BUFx2_ASAP7_75t_L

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
