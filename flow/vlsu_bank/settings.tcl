# outline, 2:1 with the long edge on the spine, sized for 54% utilization
# of the core by the scan netlist's cells, taps and macros (234 rows)
set die_width 128.520
set die_height 64.260
set core_margin 0.540
set utilization_target 54

# routing
set signal_layers M2-M5
set clock_layers M4-M5
# Signal pins stand on M5 in a grid over the spine end of the outline, so
# that the top's M6 buses drop straight onto them and its M7 reaches them
# across the whole long edge. The grid is 0.48 um (ten M5 tracks) by 3 um
# (47 M6 tracks), starts on an M5 track and stops short of the reorder RAM,
# which blocks M1 to M4 under it. The top's M6 supply pairs cross every copy
# 12.6 um from its spine edge, so the rows stand 2.1 + 3k um from it, 1.5 um
# off that pair. The wide buses are interleaved by bit over the whole edge:
# with both crossbars' pins in the inner 46 um, the top's crossbar wiring
# crowded the spines next to the middle channel (run vlsu_13).
set pin_layers {M5}
set pin_area {1.404 2.100 117.084 14.100}
set interleaved_buses {ld_data lane_data st_read_data write_data st_push_data west_data drain_data}
set edge_pin_order {ld_* lane_* st_* write_* west_* drain_* rob_* slot_*}
set pin_step {0.480 3.000}
set pin_size {0.024 0.400}
set pin_keepout 0.100
set supply_pin_layer M5

# memory block along the far edge: two mirrored pairs, each around a shared
# channel. A pair's two SRAMs send about 500 nets out of their channel's
# mouth, which 10 um did not hold. The pairs stand only their halos apart,
# so that no cell is left in a slot between them. The block ends a gap short
# of the reorder RAM, whose pins face it.
set memory_master fakeram_256x64
set memory_channel 20.000
set memory_pair_gap 4.000
set reorder_master fakeregfile_64x64
set reorder_spine_offset 12.000
set reorder_gap 5.300
set macro_halo 2.000

# The spine edge is the bottom edge in R0. The sensor's halo reaches only the
# far corner at the crossbar end, in every mirror image, so the blockage
# stands there.
set spine_edge bottom
set corner_blockage 10.500

# scan chains: clock port, scan_in and scan_out bit
set scan_chains {
  {clk 0}
  {clk 1}
}
set scan_strip_width 5.000
# each chain runs out and back, so that both its ends stand beside its ports
set scan_loop_chains 1

# supply straps
# The pitch is half that of the first layout. Rails of 18 nm end at the memory
# halo, and the clock roots of the store queue cluster there, so rails beside the
# memories needed a strap within about 1.5 um to stay inside the drop limit.
set strap_width 0.120
set strap_spacing 0.072
set strap_pitch 2.700
# over the reorder RAM; the deck allows M5 up to 0.48 um wide
set reorder_strap_width 0.408
# the deck's M4 spacing, which the memory grid's vias keep from signal pins
set memory_pin_spacing 0.040

# The logic stands in a strip 27 um deep under the memories, whose wires run
# along it. At 60% and without padding, detailed routing left 63 to 141
# spacing faults there.
set placement_density 0.55
set placement_padding 1

# clock tree, on M5 wires; ps as in the constraints
set clock_max_slew 60
set clock_max_skew 40
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 24
# um; a gated branch's registers lie scattered, and a wide leaf net broke the clock slew limit
set clock_cluster_diameter 20
set memory_clock_buffer BUFx4_ASAP7_75t_SL

# port buffers, in the flops' flavour
set port_buffer BUFx2_ASAP7_75t_L

# repair: setup at the slow corner, hold at both, with a margin that covers
# the flat timing to come, where hold inside a partition reads a few ps worse
set repair_corners {slow fast}
set setup_margin 10
set hold_margin 25

# routing and fill
set route_adjustment 0.20
# Nets between the two memory channels run down one, along the strip and up
# the other, and the routed slew of their buffers came out up to 43% above
# the estimate, against the limit of 320 ps; the hold buffers added after the
# first repair are repaired once more.
set route_slew_margin 35
set filler_masters [concat {*}[lmap flavour $flavours {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
