source flow/common/settings.tcl
source flow/vlsu_bank/settings.tcl
open_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# reorder RAM columns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $reorder_master} {
    set reorder_box [$inst getBBox]
  }
}
set reorder_left [expr {double([$reorder_box xMin]) / $dbu}]
set reorder_width [expr {double([$reorder_box getDX]) / $dbu}]

# rails on M1 and M2, vertical straps on M5, which are also the supply pins
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set thin_pairs [expr {int(($reorder_left - $core_left - $strap_pitch / 2) / $strap_pitch) + 1}]
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}] -number_of_straps $thin_pairs -extend_to_boundary

# The top feeds the partition only at its M6 pairs, so the reorder RAM's
# current runs along the straps over it to those rows. There the pairs are
# as wide as the deck allows and stand at half the pitch, centred on the RAM.
set reorder_pitch [expr {$strap_pitch / 2}]
set reorder_pair [expr {2 * $reorder_strap_width + $strap_spacing}]
set reorder_pairs [expr {int(($reorder_width - $reorder_pair) / $reorder_pitch) + 1}]
set reorder_first [expr {$reorder_left + $reorder_width / 2 - ($reorder_pairs - 1) * $reorder_pitch / 2 \
  - ($reorder_strap_width + $strap_spacing) / 2}]
add_pdn_stripe -grid core -layer M5 -width $reorder_strap_width -spacing $strap_spacing \
  -pitch $reorder_pitch -offset [format %.3f [expr {$reorder_first - $core_left}]] \
  -number_of_straps $reorder_pairs -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# memories: their M4 supply bars meet the M5 straps
define_pdn_grid -name memories -macro -cells [list $memory_master $reorder_master] -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# A memory's supply bars end 24 nm from its signal pins, so a via at the end
# of a bar stands nearer the pin's wire than the deck's 40 nm (M4.S.2 in the
# top's check of run vlsu_22). Such vias are taken out, and each bar keeps
# the vias of the other straps that cross it.
set spacing [expr {round($memory_pin_spacing * $dbu)}]
set pin_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $memory_master $reorder_master]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend pin_boxes [$iterm getBBox]
      }
    }
  }
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set near 0
      foreach shape [$sbox getViaBoxes] {
        if {[[$shape getTechLayer] getName] ne "M4"} {
          continue
        }
        foreach pin $pin_boxes {
          set dx [expr {max([$pin xMin] - [$shape xMax], [$shape xMin] - [$pin xMax], 0)}]
          set dy [expr {max([$pin yMin] - [$shape yMax], [$shape yMin] - [$pin yMax], 0)}]
          if {$dx < $spacing && $dy < $spacing} {
            set near 1
            break
          }
        }
      }
      if {$near} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
puts "power: $removed supply vias removed beside memory signal pins"

save_stage 2_power
