source flow/common/settings.tcl
source flow/common/corners.tcl
source flow/vlsu/settings.tcl
source flow/vlsu/grid.tcl
source tools/layout_hooks.tcl
open_stage_at 6_eco $repair_corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The power stage's stacks from M9 onto the sensor's M6 pins draw M7 and M8
# as wide as the M9 straps, and M7 may be at most 640 nm wide; their V6 cuts
# stand 34 nm apart, under the deck's 45. They carry the supply through
# placement and routing, which were drawn with them, and are replaced here on
# the routed layout by straps of the mesh's own widths and via arrays.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sensor_master} {
    set sensor [$inst getBBox]
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set grid_box [odb::Rect]
$grid_box init [expr {[$sensor xMin] - $halo}] [expr {[$sensor yMin] - $halo}] \
  [expr {[$sensor xMax] + $halo}] [expr {[$sensor yMax] + $halo}]

# the stacks: their vias from M6 up and their M7 and M8 pieces, all inside the grid's halo
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$grid_box contains [$sbox getBox]]} {
        continue
      }
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$sbox getTechLayer] getName]
      }
      if {$layer in {M6 M7 M8}} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
puts "sensor supply: $removed stack shapes removed"

# M7 pairs at half the channels' M7 pitch and in line with theirs, under M8
# pairs in line with the mesh's, which the M9 straps cross
set core [$block getCoreArea]
lassign $strap_m7 m7_width m7_spacing m7_pitch
lassign $strap_m8 m8_width m8_spacing m8_pitch
set sensor_m7_pitch [expr {$m7_pitch / 2}]
set m7_phase [expr {double([$core xMin]) / $dbu + $m7_pitch / 4}]
set m8_phase [expr {double([$core yMin]) / $dbu + $m8_pitch / 4}]
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name sensor -macro -cells $sensor_master -halo $macro_halo
add_pdn_stripe -grid sensor -layer M7 -width $m7_width -spacing $m7_spacing -pitch $sensor_m7_pitch \
  -offset [phase_offset $m7_phase [expr {double([$sensor xMin]) / $dbu}] $sensor_m7_pitch]
add_pdn_stripe -grid sensor -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [phase_offset $m8_phase [expr {double([$sensor yMin]) / $dbu}] $m8_pitch]
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

# Nets with M7 within reach of the new straps are routed again. Clock nets
# keep their wires, and detailed routing mends them where they meet a strap:
# routed anew, a tree net over the sensor put 14 ps on its sinks.
set reach [expr {round(0.1 * $dbu)}]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7" && [$grid_box contains [$sbox getBox]]} {
        lappend straps [list [expr {[$sbox xMin] - $reach}] [expr {[$sbox yMin] - $reach}] \
          [expr {[$sbox xMax] + $reach}] [expr {[$sbox yMax] + $reach}]]
      }
    }
  }
}
set crossing {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set on_m7 [expr {"M7" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
    } else {
      set on_m7 [expr {[[$shape getTechLayer] getName] eq "M7"}]
    }
    if {!$on_m7} {
      continue
    }
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
        lappend crossing [$net getName]
        break
      }
    }
    if {[lindex $crossing end] eq [$net getName]} {
      break
    }
  }
}
set rerouted 0
global_route -start_incremental
foreach name $crossing {
  set net [$block findNet $name]
  if {[$net getSigType] ne "CLOCK"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "sensor supply: $rerouted nets routed again, [expr {[llength $crossing] - $rerouted}] clock nets mended in place"
global_route -end_incremental
detailed_route -output_drc $results/6_sensor_supply.drc -droute_end_iter $route_end_iterations -verbose 1
puts "sensor supply: [mend_route_markers] markers left"

save_stage 6_sensor_supply
