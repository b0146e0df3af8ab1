# synthesis of one level for gatesyn
# environment: DESIGN, RTL_FILES, SDC_FILE, RESULTS_DIR, THREADS, and for a level
# with hardened blocks BLACKBOXES and BLOCK_LIBS
source flow/common/kit.tcl

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
file mkdir $results
set_thread_count $::env(THREADS)

# standard cells first, since the first file sets the units
foreach lib $slow_libs {
  read_liberty $lib
}
foreach lib $memory_libs {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}
set_dont_use -quiet $synthesis_dont_use

# registers pair with the source, so that the rtl check and the proof can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high [list $tie_high H] -low [list $tie_low L]

set blackboxes {}
if {[info exists ::env(BLACKBOXES)]} {
  set blackboxes $::env(BLACKBOXES)
}
set read_options [list -top $design]
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(RTL_FILES)
link_design $design

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The netlist hangs on the order in which gates are met, by some 2% of the
# period either way, and a small change of the RTL draws it anew: the top's
# draw of run vlsu_26 missed the clock by 64 ps by the estimate, against 18 ps
# before the change. The top keeps the best of four draws.
set synthesis_options {}
if {$design eq "vlsu"} {
  lappend synthesis_options -tries 4
}

# inner stages guide the equivalence proof of this netlist
synthesize -effort medium {*}$synthesis_options -stages $results/stages

write_netlist $results/synth.v
write_register_record $results/synth.registers
report_cell_usage > $results/synth.cells
report_design_area
report_wns -max
report_tns -max
report_checks -path_count 5 > $results/synth.timing
