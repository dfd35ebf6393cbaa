# SUPPLY STACKS
# pdngen joins only crossing shapes, and each bank's M6 supply straps run
# under the top's M8 straps of the same net (geometry.tcl sets the spine for
# that), as do the spine's own M6 straps. Every such strap is joined to its
# M8 strap by single-cut V6 and V7 stacks, two rows on one M7 track, on every
# 24th M7 track. The stacks then take one M7 track in 24 from the top's
# routes, the same tracks over both rows of banks and in the spine.
# The flow sources this file inside a procedure, and add_stacks shares these.
global m7_origin m7_step stack_step row_offset pad_half_length pad_half_width edge_clearance via67 via78 m7
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] m7_origin m7_count m7_step
set stack_step [expr {24 * $m7_step}]
set row_offset [expr {round(0.057 * $dbu)}]
set pad_half_length [expr {round(0.090 * $dbu)}]
set pad_half_width [expr {[$m7 getWidth] / 2}]
set edge_clearance [expr {round(1.0 * $dbu)}]

# M8 straps of each supply net
foreach name {VDD VSS} {
  set straps($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $m8} {
        lappend straps($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc covered_by {straps x y margin} {
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y - $margin >= $y0 && $y + $margin <= $y1} {
      return 1
    }
  }
  return 0
}

# Stacks along one M6 strap at height y, from x_min to x_max (dbu)
proc add_stacks {swire net_straps x_min x_max y} {
  global m7_origin m7_step stack_step row_offset pad_half_length pad_half_width edge_clearance via67 via78 m7
  set first [expr {$m7_origin + 12 * $m7_step}]
  set start [expr {$x_min + $edge_clearance}]
  set x [expr {$first + int(ceil(double($start - $first) / $stack_step)) * $stack_step}]
  set stacks 0
  for {} {$x <= $x_max - $edge_clearance} {incr x $stack_step} {
    if {![covered_by $net_straps $x $y $pad_half_length]} {
      continue
    }
    foreach row [list [expr {$y - $row_offset}] [expr {$y + $row_offset}]] {
      odb::dbSBox_create $swire $via67 $x $row STRIPE
      odb::dbSBox_create $swire $via78 $x $row STRIPE
    }
    odb::dbSBox_create $swire $m7 \
      [expr {$x - $pad_half_width}] [expr {$y - $pad_half_length}] \
      [expr {$x + $pad_half_width}] [expr {$y + $pad_half_length}] STRIPE
    incr stacks
  }
  return $stacks
}

set bare {}
set total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "uoc_bank"} {
    continue
  }
  set origin [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    utl::error FLW 833 "Bank [$inst getName] is $orient; only R0 and MX are expected."
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    set name [$mterm getName]
    if {$name ni {VDD VSS}} {
      continue
    }
    set net [$block findNet $name]
    set swire [lindex [$net getSWires] 0]

    # The abstract writes each strap in segments, and a short stub at its end.
    set spans [dict create]
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] != $m6} {
          continue
        }
        set local_y [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
        set span [list [$geometry xMin] [$geometry xMax]]
        if {[dict exists $spans $local_y]} {
          lassign [dict get $spans $local_y] low high
          set span [list [expr {min($low, [$geometry xMin])}] [expr {max($high, [$geometry xMax])}]]
        }
        dict set spans $local_y $span
      }
    }
    dict for {local_y span} $spans {
      lassign $span low high
      if {$high - $low < 4 * $edge_clearance} {
        continue
      }
      if {$orient eq "MX"} {
        set y [expr {[$origin yMax] - $local_y}]
      } else {
        set y [expr {[$origin yMin] + $local_y}]
      }
      set x_min [expr {[$origin xMin] + $low}]
      set x_max [expr {[$origin xMin] + $high}]
      set stacks [add_stacks $swire $straps($name) $x_min $x_max $y]
      if {$stacks == 0} {
        lappend bare "[$inst getName]/$name at y [ord::dbu_to_microns $y]"
      }
      incr total $stacks
    }
  }
}
utl::info FLW 831 "Bank supply stacks: $total."

# SPINE STRAPS
# The spine's M6 straps are the only long M6 wires of the top's own grid.
set spine_stacks 0
set spine_straps 0
foreach name {VDD VSS} {
  set straps_m6 {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $m6 && [$box getDX] > 20 * $dbu && [$box getDX] > [$box getDY]} {
        lappend straps_m6 [list $swire [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  foreach strap $straps_m6 {
    lassign $strap swire x_min x_max y
    if {![covered_by $straps($name) [expr {($x_min + $x_max) / 2}] $y $pad_half_length]} {
      continue
    }
    incr spine_stacks [add_stacks $swire $straps($name) $x_min $x_max $y]
    incr spine_straps
  }
}
utl::info FLW 834 "Spine supply stacks: $spine_stacks on $spine_straps M6 straps."
if {$spine_straps == 0} {
  utl::error FLW 835 "No M6 strap of the spine lies under an M8 strap of its net."
}
if {[llength $bare]} {
  utl::error FLW 832 "Bank supply straps without an M8 strap of their net above: [lrange $bare 0 4]"
}

source flow/uoc_top/edge_supply.tcl

# SUPPLY CHECK
# Every instance's supply pins reach the mesh, the banks' too, and no supply
# shape is left unjoined.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_pdn_$net.rpt
}
