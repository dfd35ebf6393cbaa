source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# RING SUPPLY STACKS
# The M6 lines of the die-edge ring run along its rows, and the grid joins
# them to the M8 mesh only in the channels, through the full-height M5
# straps there. In run top-19 the cells of the south ring under bank 5 reached
# VSS along 58 um of M6 line and followpins, and static IR read 1.77% on VSS
# and 1.60% on VDD there. The south ring holds no M8 VSS strap at all, since
# the mesh's pattern is set by the banks' M6 straps.
#
# This stage joins each ring M6 line that no M8 strap of its net covers to the
# nearest M8 strap of its net inside the ring, by single-cut V6 and V7 stacks
# on M7 tracks that the routed wires leave free. Where the ring holds no such
# strap, one is added in the ring's free M8 band and joined to the M9 mesh.
# Signal wires are not touched, so no net is routed again. It runs on the
# routed database because a new grid pattern would mean a new floorplan and a
# new route of the whole top.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Two cut rows a stack, 114 nm apart, as in the grid's other stacks, and one
# stack on every eighth M7 track at most, so that the cuts of two stacks keep
# the deck's 45 nm spacing with a free track between them.
set row_offset [um 0.057]
set cut_half [um 0.016]
set pad_end [um 0.027]
set stack_tracks 8
set cut_clearance [um 0.080]
set wire_clearance [um 0.150]
set via_margin [um 0.150]
set m8_spacing [um 1.020]
set min_stacks 50

# RING BANDS
set bank_low [$die yMax]
set bank_high [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "uoc_bank"} {
    set box [$inst getBBox]
    set bank_low [expr {min($bank_low, [$box yMin])}]
    set bank_high [expr {max($bank_high, [$box yMax])}]
  }
}
if {$bank_low >= $bank_high} {
  utl::error FLW 841 "No bank instance found."
}
set bands [list [list south [$die yMin] $bank_low] [list north $bank_high [$die yMax]]]

# SUPPLY SHAPES
# Every supply shape on M6 to M8, and every cut of V6 and V7, counts as an
# obstacle for a new stack, as do the routed wires below.
set obstacles {}
proc add_via_obstacles {via x y} {
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer in {M7 V6 V7}} {
      lappend ::obstacles [list $layer [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set lines($name) {}
  set m8_straps($name) {}
  set m9_straps($name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        add_via_obstacles [expr {$via eq "NULL" ? [$box getBlockVia] : $via}] {*}[$box getViaXY]
        continue
      }
      set layer [$box getTechLayer]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer == $m7} {
        lappend obstacles [list M7 {*}$rect]
      } elseif {$layer == $m8} {
        lappend m8_straps($name) $rect
      } elseif {$layer == $m9} {
        lappend m9_straps($name) $rect
      } elseif {$layer == $m6 && [$box getDX] > ([$die xMax] - [$die xMin]) / 2} {
        lappend lines($name) [list $swire {*}$rect]
      }
    }
  }
}

# ROUTED WIRES
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set band_test {}
foreach band $bands {
  lassign $band side low high
  lappend band_test [list $low $high]
}
proc in_bands {y_min y_max} {
  foreach band $::band_test {
    lassign $band low high
    if {$y_max >= $low && $y_min <= $high} {
      return 1
    }
  }
  return 0
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  $path_itr begin [$net getWire]
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![in_bands [$shape yMin] [$shape yMax]]} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        add_via_obstacles [expr {$via eq "NULL" ? [$shape getVia] : $via}] {*}[$shape getViaXY]
      } elseif {[$shape getTechLayer] == $m7} {
        lappend obstacles [list M7 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

# Obstacles in columns of one stack spacing, for the search below
set m7_width [$m7 getWidth]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] m7_origin m7_count m7_step
set column_width [expr {$stack_tracks * $m7_step}]
foreach obstacle $obstacles {
  lassign $obstacle layer x0 y0 x1 y1
  if {![in_bands $y0 $y1]} {
    continue
  }
  for {set column [expr {($x0 - $m7_origin) / $column_width - 1}]} \
      {$column <= ($x1 - $m7_origin) / $column_width + 1} {incr column} {
    lappend ::column_obstacles($column) $obstacle
  }
}

# A stack on track x with its pad from y_low to y_high and cuts at the given
# rows is free when no M7 shape lies on its track or the tracks beside it
# within the wire clearance, and no V6 or V7 cut lies within the cut clearance
# of its cuts.
proc stack_free {x y_low y_high cut_rows} {
  global m7_origin column_width m7_step m7_width wire_clearance cut_clearance cut_half
  set column [expr {($x - $m7_origin) / $column_width}]
  if {![info exists ::column_obstacles($column)]} {
    return 1
  }
  set reach [expr {$m7_step + $m7_width}]
  foreach obstacle $::column_obstacles($column) {
    lassign $obstacle layer x0 y0 x1 y1
    if {$layer eq "M7"} {
      if {$x0 < $x + $reach && $x1 > $x - $reach && $y0 < $y_high + $wire_clearance && $y1 > $y_low - $wire_clearance} {
        return 0
      }
      continue
    }
    foreach row $cut_rows {
      if {$x0 < $x + $cut_half + $cut_clearance && $x1 > $x - $cut_half - $cut_clearance && \
          $y0 < $row + $cut_half + $cut_clearance && $y1 > $row - $cut_half - $cut_clearance} {
        return 0
      }
    }
  }
  return 1
}

# New M8 strap of a net in a ring band, with V8 arrays to the M9 straps of
# its net. The array's rows fit the strap, and its cuts keep the pitch of the
# mesh's own arrays.
proc add_ring_strap {name swire low high x_min x_max} {
  global block m8 m9_straps
  set template ""
  foreach via [$block getVias] {
    set params [$via getViaParams]
    if {[$via hasParams] && [[$params getBottomLayer] getName] eq "M8" && [[$params getTopLayer] getName] eq "M9"} {
      set template $via
      break
    }
  }
  if {$template eq ""} {
    utl::error FLW 842 "No M8 to M9 via array found to copy."
  }
  set params [$template getViaParams]
  set pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
  set rows [expr {int(floor((($high - $low) - 2 * [$params getYBottomEnclosure] - [$params getYCutSize]) / double($pitch))) + 1}]
  $params setNumCutRows $rows
  set via [odb::dbVia_create $block "[$template getName]_ring_${rows}"]
  $via setViaParams $params
  odb::dbSBox_create $swire $m8 $x_min $low $x_max $high STRIPE
  set y [expr {($low + $high) / 2}]
  set arrays 0
  foreach strap $m9_straps($name) {
    lassign $strap x0 y0 x1 y1
    if {$x0 >= $x_min && $x1 <= $x_max && $y0 <= $low && $y1 >= $high} {
      odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] $y STRIPE
      incr arrays
    }
  }
  utl::info FLW 843 "Ring strap of $name on M8 from y [ord::dbu_to_microns $low] to [ord::dbu_to_microns $high] um, $rows cut rows, $arrays arrays to M9."
  if {$arrays == 0} {
    utl::error FLW 844 "The ring strap of $name meets no M9 strap of its net."
  }
  return [list $x_min $low $x_max $high]
}

# STACKS
set total 0
foreach band $bands {
  lassign $band side band_low band_high
  foreach name {VDD VSS} {
    foreach line $lines($name) {
      lassign $line swire line_x0 line_y0 line_x1 line_y1
      if {$line_y0 < $band_low || $line_y1 > $band_high} {
        continue
      }
      set line_y [expr {($line_y0 + $line_y1) / 2}]

      # Lines under an M8 strap of their net have their stacks from the grid.
      set covered 0
      set target ""
      set target_distance ""
      foreach strap $m8_straps($name) {
        lassign $strap x0 y0 x1 y1
        if {$y0 <= $line_y - $row_offset - $pad_end && $y1 >= $line_y + $row_offset + $pad_end} {
          set covered 1
        }
        set low [expr {max($y0, $band_low)}]
        set high [expr {min($y1, $band_high)}]
        if {$high - $low < 2 * ($via_margin + $row_offset)} {
          continue
        }
        set distance [expr {abs(($low + $high) / 2 - $line_y)}]
        if {$target eq "" || $distance < $target_distance} {
          set target [list $x0 $low $x1 $high]
          set target_distance $distance
        }
      }
      if {$covered} {
        continue
      }

      # No strap of the net in the band: the free M8 band beside the die edge
      if {$target eq ""} {
        set edge [expr {$side eq "south" ? $band_low : $band_high}]
        set free_low $band_low
        set free_high $band_high
        foreach other {VDD VSS} {
          foreach strap $m8_straps($other) {
            lassign $strap x0 y0 x1 y1
            if {$y1 <= $band_low || $y0 >= $band_high} {
              continue
            }
            if {$side eq "south"} {
              set free_high [expr {min($free_high, $y0 - $m8_spacing)}]
            } else {
              set free_low [expr {max($free_low, $y1 + $m8_spacing)}]
            }
          }
        }
        # The strap stays inside the M9 straps' ends.
        foreach strap $m9_straps($name) {
          lassign $strap x0 y0 x1 y1
          set free_low [expr {max($free_low, $y0)}]
          set free_high [expr {min($free_high, $y1)}]
        }
        set free_high [expr {min($free_high, $free_low + [um 2.0])}]
        if {$free_high - $free_low < [um 1.0]} {
          utl::error FLW 845 "The $side ring has no room for an M8 strap of $name."
        }
        set x_min [$die xMax]
        set x_max [$die xMin]
        foreach strap $m8_straps($name) {
          lassign $strap x0 y0 x1 y1
          set x_min [expr {min($x_min, $x0)}]
          set x_max [expr {max($x_max, $x1)}]
        }
        set target [add_ring_strap $name $swire $free_low $free_high $x_min $x_max]
        lappend m8_straps($name) $target
      }

      # The V7 rows sit in the strap as near the line as the margin allows.
      lassign $target strap_x0 strap_low strap_x1 strap_high
      set strap_y [expr {min(max($line_y, $strap_low + $via_margin + $row_offset), $strap_high - $via_margin - $row_offset)}]
      set v6_rows [list [expr {$line_y - $row_offset}] [expr {$line_y + $row_offset}]]
      set v7_rows [list [expr {$strap_y - $row_offset}] [expr {$strap_y + $row_offset}]]
      set pad_low [expr {min($line_y, $strap_y) - $row_offset - $pad_end}]
      set pad_high [expr {max($line_y, $strap_y) + $row_offset + $pad_end}]

      set x_low [expr {max($line_x0, $strap_x0) + [um 1.0]}]
      set x_high [expr {min($line_x1, $strap_x1) - [um 1.0]}]
      set track [expr {int(ceil(double($x_low - $m7_origin) / $m7_step))}]
      set stacks 0
      for {set x [expr {$m7_origin + $track * $m7_step}]} {$x <= $x_high} {incr x $m7_step} {
        if {![stack_free $x $pad_low $pad_high [concat $v6_rows $v7_rows]]} {
          continue
        }
        foreach row $v6_rows {
          odb::dbSBox_create $swire $via67 $x $row STRIPE
        }
        foreach row $v7_rows {
          odb::dbSBox_create $swire $via78 $x $row STRIPE
        }
        odb::dbSBox_create $swire $m7 [expr {$x - $m7_width / 2}] $pad_low [expr {$x + $m7_width / 2}] $pad_high STRIPE
        set column [expr {($x - $m7_origin) / $column_width}]
        foreach neighbour [list [expr {$column - 1}] $column [expr {$column + 1}]] {
          lappend ::column_obstacles($neighbour) [list M7 [expr {$x - $m7_width / 2}] $pad_low [expr {$x + $m7_width / 2}] $pad_high]
        }
        incr stacks
        incr x [expr {($stack_tracks - 1) * $m7_step}]
      }
      utl::info FLW 846 "$side ring $name line at y [ord::dbu_to_microns $line_y] um: $stacks stacks to the M8 strap at y [ord::dbu_to_microns $strap_y] um."
      if {$stacks < $min_stacks} {
        utl::error FLW 847 "Only $stacks stacks fit on the $side ring's $name line."
      }
      incr total $stacks
    }
  }
}
utl::info FLW 848 "Ring supply stacks: $total."

# SUPPLY CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/6_ring_supply_$net.rpt
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
