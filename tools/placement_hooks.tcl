# repairs of the layout tool that OpenROAD spells differently, for the flow's stage scripts

# setup repair by sizing, pin and threshold swaps and rebuilt logic, with no buffer moved
proc repair_setup_without_buffering {{margin 0}} {
  repair_timing -setup -setup_margin $margin -sequence {size swap vt_swap remap}
}

# setup repair a few cells at a time, buffers included, each step timed
proc repair_setup_few_cells {{margin 0}} {
  repair_timing -setup -setup_margin $margin -few_cells
}
