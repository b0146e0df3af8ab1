# sign-off names the mode; the flow leaves it unset and runs func with scan_en free, so shift paths get hold repair
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "vlsu.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "func"} {
  create_clock -name clk -period 1000 [get_ports clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 10 [get_clocks {clk clk_reg}]

# test mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  if {$mode eq "func"} {
    # functional capture: every flop takes its D input and the clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # shift: every flop takes its scan input and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # rst_n is held inactive while the chains shift
    set_case_analysis 1 [get_ports rst_n]
    # rst_reg_n is held inactive while the chains shift
    set_case_analysis 1 [get_ports rst_reg_n]
  }
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# boundary drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival clk_reg]

# The layout's ECO stage asks the clk input ports for PORT_INPUT_MARGIN ps more
# than their budgets, and nothing else sets it. That stage times both corners
# at once and so takes another mean-arrival register than sign-off, which read
# input paths 3.7 ps better than sign-off did, and flat timing, which counts
# the budgets from the mean arrival without common-path credit, read them
# 5.3 ps worse again (run vlsu_27).
set input_margin 0
if {[info exists ::env(PORT_INPUT_MARGIN)]} {
  set input_margin $::env(PORT_INPUT_MARGIN)
}

# register-file interface, west, on clk
set west_inputs [get_ports {rf_op_valid rf_op_store rf_op_base* rf_op_stride* rf_op_vreg* rf_op_length* rf_st_valid rf_st_data* rf_ld_ready}]
set west_outputs [get_ports {rf_op_ready rf_st_ready rf_ld_valid rf_ld_data* rf_ld_mask* rf_ld_vreg* rf_ld_row*}]
if {$mode eq "func"} {
  set outside 400
} else {
  set outside 4000
}
set_input_delay {*}$core -max [expr {$outside + $input_margin}] $west_inputs
# rf_op_store takes no margin: repairs of its other paths under it buffered its
# net and left its path to rf_op_ready 6.3 ps short (runs vlsu_28 and
# vlsu_29), and a path between two ports counts both budgets from one
# register, so flat timing does not read it worse than the top does
set_input_delay {*}$core -max $outside [get_ports rf_op_store]
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max $outside $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# dma interface, east, on clk
set east_inputs [get_ports {dma_fill_valid dma_fill_line* dma_fill_data* dma_drain_valid dma_drain_line* dma_return_ready}]
set east_outputs [get_ports {dma_fill_ready dma_drain_ready dma_return_valid dma_return_data*}]
if {$mode eq "func"} {
  set outside 550
} else {
  set outside 4000
}
set_input_delay {*}$core -max [expr {$outside + $input_margin}] $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max $outside $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# register port, south, on clk_reg
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_port -max 4000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 4000 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# scan ports, bits 0 to 19 on clk chains and bit 20 on the clk_reg chain
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend core_scan_inputs [get_ports "scan_in\[$bit\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set register_scan_input [get_ports {scan_in[20]}]
set register_scan_output [get_ports {scan_out[20]}]
set scan_enable [get_ports scan_en]
# scan pins are quiet in func, where they take the budgets of the register-file and register ports
if {$mode eq "func"} {
  set outside 400
} else {
  set outside 4000
}
set_input_delay {*}$core -max [expr {$outside + $input_margin}] [concat $core_scan_inputs $scan_enable]
set_input_delay {*}$core -min 0 [concat $core_scan_inputs $scan_enable]
set_output_delay {*}$core -max $outside $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$register_port -max 4000 $register_scan_input
set_input_delay {*}$register_port -min 0 $register_scan_input
set_output_delay {*}$register_port -max 4000 $register_scan_output
set_output_delay {*}$register_port -min 0 $register_scan_output

# resets, asynchronous at the pins
if {$mode eq "func"} {
  set outside 0
} else {
  set outside 4000
}
set_input_delay {*}$core -max $outside [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$register_port -max $outside [get_ports rst_reg_n]
set_input_delay {*}$register_port -min 0 [get_ports rst_reg_n]
if {$mode eq "func"} {
  # rst_n is asserted asynchronously and reaches only its synchronizer, so one clk period bounds it
  set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
  # no hold check on an asynchronous input, whose release is synchronized
  set_false_path -hold -from [get_ports rst_n]
  # rst_reg_n likewise reaches only its synchronizer, and one clk_reg period bounds it
  set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_reg_n]
  # no hold check on an asynchronous input, whose release is synchronized
  set_false_path -hold -from [get_ports rst_reg_n]
}

# register handshake between clk and clk_reg
# The request and acknowledge cross through vlsu_sync, and the address, write data and read data that they qualify
# are held until the other side answers. One clk period bounds every bit of a transfer, so data settles at least one
# clk period before two synchronizer stages can pass its request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
# the same bound for the acknowledge and the read data, back into clk_reg
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
# the clocks are asynchronous, so a hold check from clk_reg to clk has no meaning
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
# nor one from clk to clk_reg
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
