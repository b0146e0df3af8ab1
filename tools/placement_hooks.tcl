# repairs of the layout tool that OpenROAD spells differently, for the flow's stage scripts

# setup repair by sizing, pin and threshold swaps and rebuilt logic, with no buffer moved
proc repair_setup_without_buffering {{margin 0}} {
  repair_timing -setup -setup_margin $margin -sequence {size swap vt_swap remap}
}
