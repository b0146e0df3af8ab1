set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# nearest clock gate above a clock pin, through buffers and inverters; empty
# for a flop on the clock port's own tree
proc clock_gate_above {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# keys of the grid squares at a ring distance from a square
proc ring_keys {column row ring} {
  if {$ring == 0} {
    return [list "$column,$row"]
  }
  set keys {}
  for {set i -$ring} {$i <= $ring} {incr i} {
    lappend keys "[expr {$column + $i}],[expr {$row - $ring}]" "[expr {$column + $i}],[expr {$row + $ring}]"
  }
  for {set j [expr {1 - $ring}]} {$j < $ring} {incr j} {
    lappend keys "[expr {$column - $ring}],[expr {$row + $j}]" "[expr {$column + $ring}],[expr {$row + $j}]"
  }
  return $keys
}

# key of the grid square that holds a flop
proc square_of {inst side} {
  lassign $::flop_position($inst) x y
  return "[expr {$x / $side}],[expr {$y / $side}]"
}

# flops by grid square, as a dict
proc squares_of {flops side} {
  set squares [dict create]
  foreach inst $flops {
    dict lappend squares [square_of $inst $side] $inst
  }
  return $squares
}

# drop a flop from a grid of squares
proc take_from {squares_name inst side} {
  upvar $squares_name squares
  set key [square_of $inst $side]
  set members [dict get $squares $key]
  set index [lsearch -exact $members $inst]
  set members [lreplace $members $index $index]
  if {[llength $members] == 0} {
    dict unset squares $key
  } else {
    dict set squares $key $members
  }
}

# the flop of a grid of squares nearest to a point
proc nearest_in {squares x y side} {
  set column [expr {$x / $side}]
  set row [expr {$y / $side}]
  set best ""
  set best_distance 0
  # a flop in ring r of squares lies at least r - 1 sides away
  for {set ring 0} {$best eq "" || ($ring - 1) * $side <= $best_distance} {incr ring} {
    foreach key [ring_keys $column $row $ring] {
      if {![dict exists $squares $key]} {
        continue
      }
      foreach inst [dict get $squares $key] {
        lassign $::flop_position($inst) flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# flops in the order of a walk from a point, always to the nearest flop not yet taken
proc nearest_walk {flops x y side} {
  set squares [squares_of $flops $side]
  set walk {}
  foreach inst $flops {
    set next [nearest_in $squares $x $y $side]
    take_from squares $next $side
    lappend walk $next
    lassign $::flop_position($next) x y
  }
  return $walk
}

# clock of the flop that drives a data pin, through buffers
proc data_source_clock {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
      return [clock_source [$inst findITerm CLK]]
    }
    if {![regexp {^BUF} [$master getName]]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock
array unset flops_of
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan stitch: no clock port found behind [$inst getName]"
  }
  lappend flops_of($clock) $inst
}

# chains by clock, from the level's settings
array unset chains_of
foreach chain $scan_chains {
  lassign $chain clock bit
  lappend chains_of($clock) $bit
}
foreach clock [array names flops_of] {
  if {![info exists chains_of($clock)]} {
    error "scan stitch: [llength $flops_of($clock)] flops on $clock, which has no chain"
  }
}

set strip [expr {round($scan_strip_width * $dbu)}]
set report [open $results/scan_chains.txt w]
foreach clock [lsort [array names chains_of]] {
  if {![info exists flops_of($clock)]} {
    error "scan stitch: chains on $clock, which clocks no flop"
  }

  foreach inst $flops_of($clock) {
    set ::flop_position($inst) [$inst getLocation]
    set gate_of($inst) [clock_gate_above [$inst findITerm CLK]]
  }

  set ordered {}
  if {[info exists scan_gate_square]} {
    # Two flops behind different clock gates share only the root of the
    # tree, and a shift hop from one to the other has no logic to absorb the
    # on-chip variation of both branches, so such hops need hold buffers.
    # The flops of one gate within one square are walked as one stretch,
    # always to the nearest flop, and the next stretch is that of the
    # nearest flop left. The squares keep a gate whose flops stand in
    # several places of the die from drawing long hops between them.
    set square [expr {round($scan_gate_square * $dbu)}]
    array unset members_of
    foreach inst $flops_of($clock) {
      lassign $::flop_position($inst) x y
      set stretch_of($inst) [list $gate_of($inst) [expr {$x / $square}] [expr {$y / $square}]]
      lappend members_of($stretch_of($inst)) $inst
    }
    set left [squares_of $flops_of($clock) $strip]
    set x 0
    set y 0
    while {[dict size $left] > 0} {
      set stretch $stretch_of([nearest_in $left $x $y $strip])
      foreach inst $members_of($stretch) {
        take_from left $inst $strip
      }
      set walk [nearest_walk $members_of($stretch) $x $y $strip]
      lappend ordered {*}$walk
      lassign $::flop_position([lindex $walk end]) x y
    }
  } elseif {[info exists scan_loop_chains]} {
    # Each chain runs out along one band of the flops and back along the
    # next, so that both its ends stand beside its ports. Cut from one
    # serpentine, the first chain ended 60 um from its scan_out pin, and at
    # the top the north partitions' scan paths then missed their budgets by
    # up to 2.9 ps (run vlsu_22). The bands hold equal numbers of flops, in
    # order of height.
    set bands [expr {2 * [llength $chains_of($clock)]}]
    set by_height [lsort -integer -index 1 [lmap inst $flops_of($clock) \
      {list $inst [lindex $::flop_position($inst) 1]}]]
    set out_box [[$block findBTerm "scan_out\[[lindex $chains_of($clock) 0]\]"] getBBox]
    set ports_right [expr {[$out_box xCenter] > [[$block getCoreArea] xCenter]}]
    set total [llength $by_height]
    for {set band 0} {$band < $bands} {incr band} {
      set keyed {}
      foreach item [lrange $by_height [expr {$total * $band / $bands}] [expr {$total * ($band + 1) / $bands - 1}]] {
        set inst [lindex $item 0]
        lassign $::flop_position($inst) x y
        set column [expr {$x / $strip}]
        set along [expr {$column % 2 == 0 ? $y : -$y}]
        lappend keyed [list $column $along $x $inst]
      }
      set walk [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] \
        {lindex $item 3}]
      # out from the ports on even bands, back to them on odd ones
      if {($band % 2 == 0) == $ports_right} {
        set walk [lreverse $walk]
      }
      lappend ordered {*}$walk
    }
  } else {
    # serpentine over vertical strips
    set keyed {}
    foreach inst $flops_of($clock) {
      lassign [$inst getLocation] x y
      set column [expr {$x / $strip}]
      set along [expr {$column % 2 == 0 ? $y : -$y}]
      lappend keyed [list $column $along $x $inst]
    }
    # stable sorts, last key first
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
    foreach item $sorted {
      lappend ordered [lindex $item 3]
    }
  }

  # cut into chains of equal length
  set bits $chains_of($clock)
  set count [llength $bits]
  set total [llength $ordered]
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set bit [lindex $bits $k]
    set end [expr {($total * ($k + 1)) / $count}]
    set chain [lrange $ordered $start [expr {$end - 1}]]
    set start $end

    # a synchronizer's first stage never ends a chain
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [data_source_clock [[lindex $chain $last] findITerm D]] ni [list "" $clock]} {
      set moved [lindex $chain $last]
      set chain [lreplace $chain $last $last]
      set chain [linsert $chain $last-1 $moved]
      incr last -1
    }
    set tail [lindex $chain end]
    if {[data_source_clock [$tail findITerm D]] ni [list "" $clock]} {
      error "scan stitch: chain $bit can only end on a synchronizer"
    }

    # scan_in to the first flop, each QN to the next SI
    set previous [port_net "scan_in\[$bit\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }

    # scan_out, from the tie cell that the netlist gives it
    set out_port [$block findBTerm "scan_out\[$bit\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      set tie [driver_of $old_net]
      if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 && $tie ne "NULL"} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $old_net
      }
    }
    # SDFH has only QN, so every flop inverts the shifted bit. A chain of odd
    # length gets an inverter before scan_out, so that it is true end to end.
    set inverted [expr {[llength $chain] % 2}]
    if {$inverted} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $inverter_master] "scan_out_inverter_$bit"]
      lassign [$tail getLocation] x y
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
      [$inverter findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_out_$bit"]
      [$inverter findITerm Y] connect $previous
    }
    $out_port connect $previous

    set wire 0
    set gate_changes 0
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
      lassign [$from getLocation] from_x from_y
      lassign [$to getLocation] to_x to_y
      incr wire [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
      if {$gate_of($from) ne $gate_of($to)} {
        incr gate_changes
      }
    }
    puts [format "scan stitch: chain %s on %s, %d flops, %.0f um, %d hops between clock gates, end inverter %d" \
      $bit $clock [llength $chain] [expr {double($wire) / $dbu}] $gate_changes $inverted]
    puts $report "chain $bit clock $clock length [llength $chain] end_inverter $inverted"
    set position 0
    foreach inst $chain {
      # the flop at this position holds scan_in inverted this many times
      puts $report "  $position [$inst getName]"
      incr position
    }
  }
}
close $report
