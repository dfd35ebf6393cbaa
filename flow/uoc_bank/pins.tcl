# PIN ORDER
# Every pin is on the bottom edge, which faces the spine, in data-flow order
# from left to right. clk takes the track nearest the middle of the edge.
set groups {
  request  {req_valid req_fill req_set* req_tag* req_offset* req_count* req_ppn*}
  fill     {fill_ops*}
  response {rsp_valid rsp_hit rsp_count* rsp_ops*}
  store    {store0_valid store0_addr* store1_valid store1_addr* snoop_valid snoop_addr*}
  hit      {hit_store0 hit_store1 hit_snoop hit_evict}
  config   {cfg_enable cfg_way_disable* cfg_invalidate}
  mbist    {mbist_start mbist_done mbist_fail}
  scan     {scan_en scan_in* scan_out*}
  reset    {rst_n}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ports {}
foreach term [$block getBTerms] {
  if {[$term getSigType] eq "SIGNAL"} {
    lappend ports [$term getName]
  }
}

set order {}
dict for {group patterns} $groups {
  foreach pattern $patterns {
    set found [lsort -dictionary [lsearch -all -inline -glob $ports $pattern]]
    if {![llength $found]} {
      error "pins: no port matches $pattern ($group)"
    }
    foreach name $found {
      if {$name ni $order} {
        lappend order $name
      }
    }
  }
}
set missing [lsearch -all -inline -not -exact [lsort $ports] clk]
foreach name $order {
  set missing [lsearch -all -inline -not -exact $missing $name]
}
if {[llength $missing]} {
  error "pins: ports in no group: $missing"
}

# FREE TRACKS
# The pins use the M5 tracks between the two tag SRAMs, clear of their row
# halo, and keep the wide-metal spacing from the M5 power straps, which end
# one row above the edge.
set m5 [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] origin count step
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set low [$die xMin]
set high [$die xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > [$core yMin] + $dbu} {
    continue
  }
  if {[$box xMax] < $middle} {
    set low [expr {max($low, [$box xMax] + $halo)}]
  } else {
    set high [expr {min($high, [$box xMin] - $halo)}]
  }
}

set keepouts {}
set clearance [expr {round(0.072 * $dbu) + [$m5 getWidth] / 2}]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] == $m5 && [$box yMin] <= [$core yMin]} {
        lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
}

set free {}
for {set track 0} {$track < $count} {incr track} {
  set x [expr {$origin + $track * $step}]
  if {$x - [$m5 getWidth] / 2 < $low || $x + [$m5 getWidth] / 2 > $high} {
    continue
  }
  set clear 1
  foreach keepout $keepouts {
    if {$x > [lindex $keepout 0] && $x < [lindex $keepout 1]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free $track
  }
}

# SPACING
# clk goes on the free track nearest the middle. The other pins fill out to
# both sides at the widest uniform spacing, two tracks at least, that fits them.
set centre_track [expr {round(double($middle - $origin) / $step)}]
set clk_track [lindex [lsort -integer -index 1 [lmap track $free {list $track [expr {abs($track - $centre_track)}]}]] 0 0]
set half [expr {[llength $order] / 2}]
set left_pins [lreverse [lrange $order 0 [expr {$half - 1}]]]
set right_pins [lrange $order $half end]

proc bank_pick {free start pins spacing direction} {
  set picked {}
  set last $start
  foreach track $free {
    if {[llength $picked] == [llength $pins]} {
      break
    }
    if {$direction * ($track - $last) >= $spacing} {
      lappend picked $track
      set last $track
    }
  }
  return $picked
}

set left_free {}
set right_free {}
foreach track $free {
  if {$track < $clk_track} {
    set left_free [linsert $left_free 0 $track]
  } elseif {$track > $clk_track} {
    lappend right_free $track
  }
}
set spacing 2
while {1} {
  set next [expr {$spacing + 1}]
  set left [bank_pick $left_free $clk_track $left_pins $next -1]
  set right [bank_pick $right_free $clk_track $right_pins $next 1]
  if {[llength $left] < [llength $left_pins] || [llength $right] < [llength $right_pins]} {
    break
  }
  set spacing $next
}
set left [bank_pick $left_free $clk_track $left_pins $spacing -1]
set right [bank_pick $right_free $clk_track $right_pins $spacing 1]
if {[llength $left] < [llength $left_pins] || [llength $right] < [llength $right_pins]} {
  error "pins: [llength $order] pins do not fit the bottom edge at two tracks"
}

# PLACEMENT
set length 0.2
proc bank_place_pin {name track origin step dbu length} {
  set x [expr {double($origin + $track * $step) / $dbu}]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$length / 2}]] \
    -pin_size [list 0.024 $length] -force_to_die_boundary
}
bank_place_pin clk $clk_track $origin $step $dbu $length
foreach name $left_pins track $left {
  bank_place_pin $name $track $origin $step $dbu $length
}
foreach name $right_pins track $right {
  bank_place_pin $name $track $origin $step $dbu $length
}
puts [format "pins: %d pins on M5 at the bottom edge, %d tracks (%.3f um) apart, clk at x = %.3f um" \
  [expr {[llength $order] + 1}] $spacing [expr {$spacing * double($step) / $dbu}] \
  [expr {double($origin + $clk_track * $step) / $dbu}]]
