source flow/common/settings.tcl
source flow/common/corners.tcl
source flow/vlsu/settings.tcl
source tools/layout_hooks.tcl
open_stage_at 6_route $repair_corners

# The last setup, hold and slew misses are repaired on the routed database,
# timed on extracted parasitics and routed again in rounds, and the routing's
# last rule markers are mended. scan_en is held low, as in func capture and
# as every earlier repair of setup: left free, its paths to the scan flops'
# enables, which shift times at 10 ns, read 1.7 ns late at 1 GHz (run vlsu_19).
set_extraction_rules_file $extraction_rules
set_case_analysis 0 [get_ports scan_en]
repair_routed_layout $extraction_rules $setup_margin $hold_margin
unset_case_analysis [get_ports scan_en]
extract_parasitics
report_stage 6_eco $repair_corners
save_stage 6_eco
