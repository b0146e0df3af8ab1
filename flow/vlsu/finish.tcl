source flow/common/settings.tcl
source flow/common/corners.tcl
source flow/vlsu/settings.tcl
source tools/layout_hooks.tcl
open_stage_at 6_sensor_supply $repair_corners

# fill every row gap, taps stay
filler_placement $filler_masters
global_connect
check_placement

# final checks of the wiring
check_routed_wiring $results/final.drc

# the database and DEF are written before extraction, which drops the router's patches
save_stage final
write_verilog $results/final.v

# Extraction refuses a layout with shorts. The database, DEF and netlist stay
# for the GDS and sign-off, and the missing SPEF stops whatever needs it.
file delete $results/final.spef
set_extraction_rules_file $extraction_rules
if {[catch {extract_parasitics} message]} {
  puts "final: extraction failed, no SPEF written: $message"
} else {
  write_spef $results/final.spef
  read_spef $results/final.spef
  report_stage final $repair_corners
}
