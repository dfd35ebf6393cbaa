# DIE-EDGE SUPPLY
# Each die-edge strip holds two M6 supply lines along its rows, VDD and VSS,
# over the whole die width, and the port buffers' rows reach the grid through
# them. The M8 mesh follows the banks' M6 straps, so in the south
# strip only a VDD strap lies over the lines and in the north strip only a
# VSS strap covers its line. Without more, the uncovered lines reached M8 only
# through the channels' M5 straps, up to 58 um away (run top-19).
#
# Each line that no M8 strap of its net covers gets single-cut V6 and V7
# stacks to the nearest M8 strap of its net in its strip, on every eighth M7
# track. A strip that holds no M8 strap of the net gets one in its free M8
# band beside the die edge, with a V8 array at every M9 strap of the net. The
# stacks keep two tracks clear of every port pin on M7, so that each pin's
# wire runs straight across the strip.
#
# The flow sources this file inside a procedure, and the procedures below
# share these.
global edge_block edge_m7 edge_m8 edge_m9 edge_obstacles edge_columns edge_column_width \
  edge_m7_origin edge_m7_step edge_m7_width edge_wire_clearance edge_cut_clearance edge_cut_half \
  edge_m9_straps edge_bands
set edge_block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$edge_block getDbUnitsPerMicron]
set die [$edge_block getDieArea]
set m6 [$tech findLayer M6]
set edge_m7 [$tech findLayer M7]
set edge_m8 [$tech findLayer M8]
set edge_m9 [$tech findLayer M9]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]

proc edge_um {value} {
  global edge_block
  return [expr {round($value * [$edge_block getDbUnitsPerMicron])}]
}

# Two cut rows a stack, 114 nm apart, as in the banks' stacks. A stack stands
# on every eighth M7 track at most, so that the cuts of two stacks keep the
# deck's 45 nm spacing with free tracks between them.
set row_offset [edge_um 0.057]
set edge_cut_half [edge_um 0.016]
set pad_end [edge_um 0.027]
set stack_tracks 8
set edge_cut_clearance [edge_um 0.080]
set edge_wire_clearance [edge_um 0.150]
set via_margin [edge_um 0.150]
set m8_spacing [edge_um 1.020]
set min_stacks 200

# STRIPS
set bank_low [$die yMax]
set bank_high [$die yMin]
foreach inst [$edge_block getInsts] {
  if {[[$inst getMaster] getName] eq "uoc_bank"} {
    set box [$inst getBBox]
    set bank_low [expr {min($bank_low, [$box yMin])}]
    set bank_high [expr {max($bank_high, [$box yMax])}]
  }
}
if {$bank_low >= $bank_high} {
  utl::error FLW 851 "No bank instance found."
}
set strips [list [list south [$die yMin] $bank_low] [list north $bank_high [$die yMax]]]
set edge_bands {}
foreach strip $strips {
  lappend edge_bands [lrange $strip 1 2]
}

proc in_strips {y_min y_max} {
  global edge_bands
  foreach band $edge_bands {
    lassign $band low high
    if {$y_max >= $low && $y_min <= $high} {
      return 1
    }
  }
  return 0
}

# SUPPLY SHAPES AND PINS
# Every supply shape on M7, every V6 and V7 cut, and every port pin on M7 is
# an obstacle for a new stack.
set edge_obstacles {}
proc add_via_obstacles {via x y} {
  global edge_obstacles
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer in {M7 V6 V7}} {
      lappend edge_obstacles [list $layer [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
}

set edge_m9_straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  set net [$edge_block findNet $name]
  set lines($name) {}
  set m8_straps($name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        add_via_obstacles [expr {$via eq "NULL" ? [$box getBlockVia] : $via}] {*}[$box getViaXY]
        continue
      }
      set layer [$box getTechLayer]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer == $edge_m7} {
        lappend edge_obstacles [list M7 {*}$rect]
      } elseif {$layer == $edge_m8} {
        lappend m8_straps($name) $rect
      } elseif {$layer == $edge_m9} {
        dict lappend edge_m9_straps $name $rect
      } elseif {$layer == $m6 && [$box getDX] > ([$die xMax] - [$die xMin]) / 2} {
        lappend lines($name) [list $swire {*}$rect]
      }
    }
  }
}

set pins 0
foreach bterm [$edge_block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] == $edge_m7} {
        lappend edge_obstacles [list PIN [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr pins
      }
    }
  }
}

# Obstacles in columns of one stack spacing, for the search below
set edge_m7_width [$edge_m7 getWidth]
lassign [[$edge_block findTrackGrid $edge_m7] getGridPatternX 0] edge_m7_origin m7_count edge_m7_step
set edge_column_width [expr {$stack_tracks * $edge_m7_step}]
array unset edge_columns
foreach obstacle $edge_obstacles {
  lassign $obstacle layer x0 y0 x1 y1
  if {$layer ne "PIN" && ![in_strips $y0 $y1]} {
    continue
  }
  for {set column [expr {($x0 - $edge_m7_origin) / $edge_column_width - 1}]} \
      {$column <= ($x1 - $edge_m7_origin) / $edge_column_width + 1} {incr column} {
    lappend edge_columns($column) $obstacle
  }
}

# A stack on track x with its pad from y_low to y_high and cuts at the given
# rows is free when no supply shape on M7 lies on its track or the tracks
# beside it within the wire clearance, no V6 or V7 cut lies within the cut
# clearance of its cuts, and no port pin on M7 lies within two tracks.
proc stack_free {x y_low y_high cut_rows} {
  global edge_columns edge_m7_origin edge_column_width edge_m7_step edge_m7_width \
    edge_wire_clearance edge_cut_clearance edge_cut_half
  set column [expr {($x - $edge_m7_origin) / $edge_column_width}]
  if {![info exists edge_columns($column)]} {
    return 1
  }
  set reach [expr {$edge_m7_step + $edge_m7_width}]
  set pin_reach [expr {2 * $edge_m7_step + $edge_m7_width}]
  foreach obstacle $edge_columns($column) {
    lassign $obstacle layer x0 y0 x1 y1
    if {$layer eq "PIN"} {
      if {$x0 < $x + $pin_reach && $x1 > $x - $pin_reach} {
        return 0
      }
      continue
    }
    if {$layer eq "M7"} {
      if {$x0 < $x + $reach && $x1 > $x - $reach && $y0 < $y_high + $edge_wire_clearance && $y1 > $y_low - $edge_wire_clearance} {
        return 0
      }
      continue
    }
    foreach row $cut_rows {
      if {$x0 < $x + $edge_cut_half + $edge_cut_clearance && $x1 > $x - $edge_cut_half - $edge_cut_clearance && \
          $y0 < $row + $edge_cut_half + $edge_cut_clearance && $y1 > $row - $edge_cut_half - $edge_cut_clearance} {
        return 0
      }
    }
  }
  return 1
}

# New M8 strap of a net in a strip, with V8 arrays to the M9 straps of its
# net. The array's rows fit the strap, and its cuts keep the pitch of the
# mesh's own arrays.
proc add_edge_strap {name swire low high x_min x_max} {
  global edge_block edge_m8 edge_m9_straps
  set template ""
  foreach via [$edge_block getVias] {
    set params [$via getViaParams]
    if {[$via hasParams] && [[$params getBottomLayer] getName] eq "M8" && [[$params getTopLayer] getName] eq "M9"} {
      set template $via
      break
    }
  }
  if {$template eq ""} {
    utl::error FLW 852 "No M8 to M9 via array found to copy."
  }
  set params [$template getViaParams]
  set pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
  set rows [expr {int(floor((($high - $low) - 2 * [$params getYBottomEnclosure] - [$params getYCutSize]) / double($pitch))) + 1}]
  $params setNumCutRows $rows
  set via [odb::dbVia_create $edge_block "[$template getName]_edge_${rows}"]
  $via setViaParams $params
  odb::dbSBox_create $swire $edge_m8 $x_min $low $x_max $high STRIPE
  set y [expr {($low + $high) / 2}]
  set arrays 0
  foreach strap [dict get $edge_m9_straps $name] {
    lassign $strap x0 y0 x1 y1
    if {$x0 >= $x_min && $x1 <= $x_max && $y0 <= $low && $y1 >= $high} {
      odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] $y STRIPE
      incr arrays
    }
  }
  utl::info FLW 853 "Edge strap of $name on M8 from y [ord::dbu_to_microns $low] to [ord::dbu_to_microns $high] um, $rows cut rows, $arrays arrays to M9."
  if {$arrays == 0} {
    utl::error FLW 854 "The edge strap of $name meets no M9 strap of its net."
  }
  return [list $x_min $low $x_max $high]
}

# STACKS
set total 0
set lines_found 0
foreach strip $strips {
  lassign $strip side strip_low strip_high
  foreach name {VDD VSS} {
    foreach line $lines($name) {
      lassign $line swire line_x0 line_y0 line_x1 line_y1
      if {$line_y0 < $strip_low || $line_y1 > $strip_high} {
        continue
      }
      incr lines_found
      set line_y [expr {($line_y0 + $line_y1) / 2}]

      # A line under an M8 strap of its net has its stacks from the bank
      # supply step.
      set covered 0
      set target ""
      set target_distance ""
      foreach strap $m8_straps($name) {
        lassign $strap x0 y0 x1 y1
        if {$y0 <= $line_y - $row_offset - $pad_end && $y1 >= $line_y + $row_offset + $pad_end} {
          set covered 1
        }
        set low [expr {max($y0, $strip_low)}]
        set high [expr {min($y1, $strip_high)}]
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
        utl::info FLW 855 "$side strip $name line at y [ord::dbu_to_microns $line_y] um lies under an M8 strap of its net."
        continue
      }

      # No strap of the net in the strip: the free M8 band beside the die edge
      if {$target eq ""} {
        set free_low $strip_low
        set free_high $strip_high
        foreach other {VDD VSS} {
          foreach strap $m8_straps($other) {
            lassign $strap x0 y0 x1 y1
            if {$y1 <= $strip_low || $y0 >= $strip_high} {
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
        foreach strap [dict get $edge_m9_straps $name] {
          lassign $strap x0 y0 x1 y1
          set free_low [expr {max($free_low, $y0)}]
          set free_high [expr {min($free_high, $y1)}]
        }
        if {$side eq "south"} {
          set free_low [expr {max($free_low, $free_high - [edge_um 2.0])}]
        } else {
          set free_high [expr {min($free_high, $free_low + [edge_um 2.0])}]
        }
        if {$free_high - $free_low < [edge_um 1.0]} {
          utl::error FLW 856 "The $side strip has no room for an M8 strap of $name."
        }
        set x_min [$die xMax]
        set x_max [$die xMin]
        foreach strap $m8_straps($name) {
          lassign $strap x0 y0 x1 y1
          set x_min [expr {min($x_min, $x0)}]
          set x_max [expr {max($x_max, $x1)}]
        }
        set target [add_edge_strap $name $swire $free_low $free_high $x_min $x_max]
        lappend m8_straps($name) $target
      }

      # The V7 rows sit in the strap as near the line as the margin allows.
      lassign $target strap_x0 strap_low strap_x1 strap_high
      set strap_y [expr {min(max($line_y, $strap_low + $via_margin + $row_offset), $strap_high - $via_margin - $row_offset)}]
      set v6_rows [list [expr {$line_y - $row_offset}] [expr {$line_y + $row_offset}]]
      set v7_rows [list [expr {$strap_y - $row_offset}] [expr {$strap_y + $row_offset}]]
      set pad_low [expr {min($line_y, $strap_y) - $row_offset - $pad_end}]
      set pad_high [expr {max($line_y, $strap_y) + $row_offset + $pad_end}]

      set x_low [expr {max($line_x0, $strap_x0) + [edge_um 1.0]}]
      set x_high [expr {min($line_x1, $strap_x1) - [edge_um 1.0]}]
      set track [expr {int(ceil(double($x_low - $edge_m7_origin) / $edge_m7_step))}]
      set stacks 0
      for {set x [expr {$edge_m7_origin + $track * $edge_m7_step}]} {$x <= $x_high} {incr x $edge_m7_step} {
        if {![stack_free $x $pad_low $pad_high [concat $v6_rows $v7_rows]]} {
          continue
        }
        foreach row $v6_rows {
          odb::dbSBox_create $swire $via67 $x $row STRIPE
        }
        foreach row $v7_rows {
          odb::dbSBox_create $swire $via78 $x $row STRIPE
        }
        odb::dbSBox_create $swire $edge_m7 [expr {$x - $edge_m7_width / 2}] $pad_low [expr {$x + $edge_m7_width / 2}] $pad_high STRIPE
        set column [expr {($x - $edge_m7_origin) / $edge_column_width}]
        foreach neighbour [list [expr {$column - 1}] $column [expr {$column + 1}]] {
          lappend edge_columns($neighbour) [list M7 [expr {$x - $edge_m7_width / 2}] $pad_low [expr {$x + $edge_m7_width / 2}] $pad_high]
        }
        incr stacks
        incr x [expr {($stack_tracks - 1) * $edge_m7_step}]
      }
      utl::info FLW 857 "$side strip $name line at y [ord::dbu_to_microns $line_y] um: $stacks stacks to the M8 strap at y [ord::dbu_to_microns $strap_y] um."
      if {$stacks < $min_stacks} {
        utl::error FLW 858 "Only $stacks stacks fit on the $side strip's $name line."
      }
      incr total $stacks
    }
  }
}
if {$lines_found < 4} {
  utl::error FLW 859 "Found $lines_found long M6 supply lines in the die-edge strips, not four."
}
utl::info FLW 850 "Die-edge supply stacks: $total, $pins port pins on M7 kept clear."
