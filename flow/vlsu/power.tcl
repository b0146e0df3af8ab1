source flow/common/settings.tcl
source flow/vlsu/settings.tcl
source flow/vlsu/grid.tcl
open_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

proc add_straps {grid layer values {offset ""}} {
  lassign $values width spacing pitch
  if {$offset eq ""} {
    set offset [expr {$pitch / 4}]
  }
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -extend_to_core_ring
}

# The channel grid's M6 pairs run along the middle of both spines and of the
# back channel, which stand four pitches apart, so that no pair meets a
# partition's edge and moves.
set die [$block getDieArea]
set core [$block getCoreArea]
lassign $strap_m6 m6_width m6_spacing m6_pitch
set partition_lef [[ord::get_db] findMaster $partition_master]
set partition_height [expr {double([$partition_lef getHeight]) / $dbu}]
set channel_m6_pitch [expr {($partition_height + ($spine + $back_channel) / 2) / 4}]
set m6_phase [expr {double([$die yCenter]) / $dbu - ($m6_width + $m6_spacing) / 2}]
set m6_core_offset [expr {fmod($m6_phase - double([$core yMin]) / $dbu, $channel_m6_pitch)}]
# channel rails, M5 straps in the channels, and the mesh above
define_pdn_grid -name top
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_straps top M5 $strap_m5
# A rail ends at each partition's halo, where the nearest M5 strap of the
# pitch may stand up to 5.4 um away. The tree's top buffers at such ends
# dropped 1.64% on VDD, 0.4% of it along the last 2 um of rail (run vlsu_23).
# So a pair of M5 straps stands just inside each end of the channels' rails,
# where no strap of the pitch is near.
lassign $strap_m5 m5_width m5_spacing m5_pitch
set m5_pair [expr {2 * $m5_width + $m5_spacing}]
set core_left [expr {double([$core xMin]) / $dbu}]
set first_pair [expr {$core_left + $m5_pitch / 4 - $m5_width / 2}]
set pair_starts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set box [$inst getBBox]
  lappend pair_starts [expr {double([$box xMin]) / $dbu - $macro_halo - $rail_end_gap - $m5_pair}]
  lappend pair_starts [expr {double([$box xMax]) / $dbu + $macro_halo + $rail_end_gap}]
}
set end_pairs 0
foreach start [lsort -real -unique $pair_starts] {
  set phase [expr {fmod($start - $first_pair, $m5_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $m5_pitch}]
  }
  if {$phase < $m5_pair + $m5_spacing || $phase > $m5_pitch - $m5_pair - $m5_spacing} {
    continue
  }
  add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -offset [format %.3f [expr {$start + $m5_width / 2 - $core_left}]] -number_of_straps 1 -extend_to_core_ring
  incr end_pairs
}
puts "power: $end_pairs M5 pairs at the ends of the channels' rails"
add_straps top M6 [list $m6_width $m6_spacing $channel_m6_pitch] $m6_core_offset
add_straps top M7 $strap_m7
add_straps top M8 $strap_m8
add_straps top M9 $strap_m9
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# cut pitches keep the via arrays to the deck's spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M5 M7}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: the top's own straps stop at their outlines, so each partition
# gets M6 and M7 straps of its own, which cross its M5 pins, the spine ends
# included, which have no other feed. Its M6 pairs stand 12.6 + 21.6k um from
# its spine edge, between its pin rows, and its M7 pairs line up with the
# channels' across the die, so each offset gets its own grid.
set m7_pitch [lindex $strap_m7 2]
set m7_phase [expr {double([$core xMin]) / $dbu + $m7_pitch / 4}]
# a stripe's offset is to the centre of its first strap
set pair_centre [expr {($m6_width + $m6_spacing) / 2}]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MY}} {
    set first_strap [expr {double([$box yMin]) / $dbu + $partition_pair_offset - $pair_centre}]
  } else {
    set first_strap [expr {double([$box yMax]) / $dbu - $partition_pair_offset - $pair_centre}]
  }
  set key [list [phase_offset $first_strap [expr {double([$box yMin]) / $dbu}] $m6_pitch] \
    [phase_offset $m7_phase [expr {double([$box xMin]) / $dbu}] $m7_pitch]]
  dict lappend groups $key [$inst getName]
}
set index 0
dict for {key names} $groups {
  lassign $key m6_offset m7_offset
  set grid partitions_$index
  define_pdn_grid -name $grid -macro -instances $names -halo $macro_halo
  add_pdn_stripe -grid $grid -layer M6 -width [lindex $strap_m6 0] -spacing [lindex $strap_m6 1] \
    -pitch $m6_pitch -offset $m6_offset
  add_pdn_stripe -grid $grid -layer M7 -width [lindex $strap_m7 0] -spacing [lindex $strap_m7 1] \
    -pitch $m7_pitch -offset $m7_offset
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $grid -layers {M7 M8}
  incr index
}
puts "power: [dict size $groups] partition grids"

# Sensor: stacks from the M9 straps feed its M6 pins through placement and
# routing, and the sensor-supply stage replaces them on the routed layout.
define_pdn_grid -name sensor -macro -cells $sensor_master -halo $macro_halo
add_pdn_connect -grid sensor -layers {M6 M9}

pdngen

# The rails beside the sensor end at its grid's halo, and where the first M5
# strap stands beyond the sensor's placement halo, the cells between them
# drew their current through the rail's open end: a clock buffer there
# dropped 1.79% (run vlsu_22). No cell stands on such an open end.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sensor_master} {
    set sensor_box [$inst getBBox]
  }
}
set placement_halo [expr {round($sensor_halo * $dbu)}]
set rail_halo [expr {round($macro_halo * $dbu)}]
set east_fed [expr {[$sensor_box xMax] + $rail_halo}]
set west_fed [expr {[$sensor_box xMin] - $rail_halo}]
foreach net_name {VDD VSS} {
  set first_east ""
  set first_west ""
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"
          || [$sbox yMax] < [$sensor_box yMin] || [$sbox yMin] > [$sensor_box yMax]} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      if {$x > [$sensor_box xMax] + $rail_halo && ($first_east eq "" || $x < $first_east)} {
        set first_east $x
      }
      if {$x < [$sensor_box xMin] - $rail_halo && ($first_west eq "" || $x > $first_west)} {
        set first_west $x
      }
    }
  }
  if {$first_east ne ""} {
    set east_fed [expr {max($east_fed, $first_east)}]
  }
  if {$first_west ne ""} {
    set west_fed [expr {min($west_fed, $first_west)}]
  }
}
set low [expr {[$sensor_box yMin] - $placement_halo}]
set high [expr {[$sensor_box yMax] + $placement_halo}]
if {$east_fed > [$sensor_box xMax] + $placement_halo} {
  odb::dbBlockage_create $block [expr {[$sensor_box xMax] + $placement_halo}] $low $east_fed $high
  puts "power: cells kept off [expr {double($east_fed - [$sensor_box xMax] - $placement_halo) / $dbu}] um of open rail east of the sensor"
}
if {$west_fed < [$sensor_box xMin] - $placement_halo} {
  odb::dbBlockage_create $block $west_fed $low [expr {[$sensor_box xMin] - $placement_halo}] $high
  puts "power: cells kept off [expr {double([$sensor_box xMin] - $placement_halo - $west_fed) / $dbu}] um of open rail west of the sensor"
}

save_stage 2_power
