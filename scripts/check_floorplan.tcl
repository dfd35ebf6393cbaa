set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}
proc note {message} {
  puts "ok: $message"
}

# DATABASE
# The flow's settings come from the environment of 'make check-floorplan'.
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
} else {
  set database $::env(RESULTS_DIR)/3_3_place_gp.odb
}
if {![file exists $database]} {
  puts "FAIL: no database $database"
  puts "check_floorplan: FAIL"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
puts "check_floorplan: $database"

# FLOW SETTINGS
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M6 IO_PLACER_V M5 CORNERS {slow fast}} {
  if {![info exists ::env($name)] || [string trim $::env($name)] ne $expected} {
    fail "flow setting $name is '[expr {[info exists ::env($name)] ? $::env($name) : {}}]', not '$expected'"
  } else {
    note "flow setting $name = $expected"
  }
}
if {"DFFHQx4_ASAP7*" ni $::env(DONT_USE_CELLS)} {
  fail "DONT_USE_CELLS does not bar DFFHQx4, which has no scan twin"
}
foreach {pattern cells} {ICG* "clock gates" SDF* "scan flops"} {
  if {$pattern in $::env(DONT_USE_CELLS)} {
    fail "DONT_USE_CELLS bars $pattern, so repair can't size the $cells"
  }
}

# OUTLINE
set width [um [$die dx]]
set height [um [$die dy]]
set ratio [expr {$width / $height}]
if {abs($ratio / 1.5 - 1.0) > 0.01} {
  fail [format "outline %.3f x %.3f um is %.4f:1, not 3:2 within 1%%" $width $height $ratio]
} else {
  note [format "outline %.3f x %.3f um, %.4f:1" $width $height $ratio]
}

# UTILIZATION
# Cells and macros over the core; tap cells are left out.
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
if {abs($utilization - 52.0) > 2.0} {
  fail [format "utilization %.1f%% is not 52%% within 2 points" $utilization]
} else {
  note [format "utilization %.1f%% of the core" $utilization]
}

# MACROS
# Two columns against the left and right core edges: tags at the pin edge,
# data SRAMs above them; the left column MY and the right one R0, each on
# the manufacturing grid with its M4 pins on M4 tracks.
set grid [expr {round([$tech getManufacturingGrid])}]
set m4 [$tech findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] m4_origin m4_count m4_step
set columns {left {} right {}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
  }
  if {[$box xMin] - [$core xMin] < round(0.1 * $dbu)} {
    set side left
    set orient MY
  } elseif {[$core xMax] - [$box xMax] < round(0.1 * $dbu)} {
    set side right
    set orient R0
  } else {
    fail "macro $name ([$master getName]) is against neither side of the core"
    continue
  }
  if {[$inst getOrient] ne $orient} {
    fail "macro $name in the $side column is [$inst getOrient], not $orient"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set centre [expr {[$box yMin] + ([$pin yMin] + [$pin yMax]) / 2}]
    if {($centre - $m4_origin) % $m4_step} {
      fail "macro $name has pin [$mterm getName] off the M4 tracks"
    }
    break
  }
  dict lappend columns $side [list [$box yMin] [$master getName] $name]
}
set stack {fakeram_32x46 fakeram_32x46 fakeram7_128x64 fakeram7_128x64}
dict for {side entries} $columns {
  set entries [lsort -integer -index 0 $entries]
  set masters [lmap entry $entries {lindex $entry 1}]
  if {$masters ne $stack} {
    fail "$side column holds '$masters' from the pin edge up, not two tags and then two data SRAMs"
  } elseif {[lindex $entries 0 0] - [$core yMin] > $dbu} {
    fail "$side column does not start at the pin edge"
  } else {
    note "$side column: [lmap entry $entries {lindex $entry 2}]"
  }
}
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach first $boxes {
  foreach second $boxes {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {$name_a < $name_b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      fail "macros $name_a and $name_b overlap"
    }
  }
}

# PINS
# Signal pins only on the bottom edge, on M5 tracks, two tracks apart at
# least, grouped in data-flow order, and clk in the middle.
set order {
  request  {req_*}
  fill     {fill_ops*}
  response {rsp_*}
  store    {store* snoop*}
  hit      {hit_*}
  config   {cfg_*}
  mbist    {mbist_*}
  scan     {scan_*}
  reset    {rst_n}
}
set before_pins [llength $failures]
set m5 [$tech findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] m5_origin m5_count m5_step
set placed {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$term getName]
  set pins [$term getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box getTechLayer] != $m5} {
    fail "port $name is on [[$box getTechLayer] getName], not M5"
  }
  if {[$box yMin] != [$die yMin]} {
    fail "port $name is not on the bottom edge"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {($x - $m5_origin) % $m5_step} {
    fail "port $name is off the M5 tracks"
  }
  set group ""
  dict for {candidate patterns} $order {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $candidate
      }
    }
  }
  if {$name eq "clk"} {
    set clk_x $x
  } elseif {$group eq ""} {
    fail "port $name belongs to no interface group"
  } else {
    lappend placed [list $x $name $group]
  }
}
set placed [lsort -integer -index 0 $placed]
set sequence {}
set previous ""
foreach entry $placed {
  lassign $entry x name group
  if {$previous ne "" && $x - $previous < 2 * $m5_step} {
    fail "port $name is [expr {($x - $previous) / $m5_step}] track(s) from its neighbour"
  }
  if {$x == $clk_x} {
    fail "port $name shares its track with clk"
  }
  set previous $x
  if {[lindex $sequence end] ne $group} {
    lappend sequence $group
  }
}
if {$sequence ne [dict keys $order]} {
  fail "pin groups run '$sequence' from left to right, not '[dict keys $order]'"
} elseif {[llength $failures] == $before_pins} {
  note "[expr {[llength $placed] + 1}] pins on the bottom edge in order: $sequence"
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
if {abs($clk_x - $middle) > 2 * $dbu} {
  fail [format "clk is %.3f um from the middle of the edge" [um [expr {abs($clk_x - $middle)}]]]
}

# RESERVED M6 BANDS
# A band of BANK_BAND_TRACKS tracks every BANK_BAND_PITCH M6 tracks, a third
# of all tracks, each under an M6 routing blockage and free of bank shapes.
set m6 [$tech findLayer M6]
lassign [[$block findTrackGrid $m6] getGridPatternY 0] m6_origin m6_count m6_step
set band_pitch $::env(BANK_BAND_PITCH)
set band_tracks $::env(BANK_BAND_TRACKS)
set bands {}
for {set first 0} {$first + $band_tracks <= $m6_count} {incr first $band_pitch} {
  set last [expr {$first + $band_tracks - 1}]
  lappend bands [list [expr {$m6_origin + $first * $m6_step - [$m6 getWidth] / 2}] \
    [expr {$m6_origin + $last * $m6_step + [$m6 getWidth] / 2}]]
}
set reserved [expr {double([llength $bands] * $band_tracks) / $m6_count}]
if {abs($reserved - 1.0 / 3) > 0.02} {
  fail [format "the bands hold %.1f%% of the M6 tracks, not a third" [expr {100 * $reserved}]]
} else {
  note [format "%d M6 bands, a band of %d tracks every %d tracks (%.3f um), %.1f%% of the tracks" \
    [llength $bands] $band_tracks $band_pitch [um [expr {$band_pitch * $m6_step}]] [expr {100 * $reserved}]]
}
proc in_band {y_min y_max} {
  foreach band $::bands {
    if {$y_max > [lindex $band 0] && $y_min < [lindex $band 1]} {
      return 1
    }
  }
  return 0
}
foreach band $bands {
  lassign $band bottom top
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] == $m6 && [$box yMin] <= $bottom && [$box yMax] >= $top
        && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail [format "no M6 routing blockage covers the band at y = %.3f um" [um $bottom]]
  }
}
set before_straps [llength $failures]
set strap_count 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {"M6" ni $layers} {
          continue
        }
      } elseif {[$box getTechLayer] != $m6} {
        continue
      } else {
        incr strap_count
      }
      if {[in_band [$box yMin] [$box yMax]]} {
        fail [format "%s has an M6 shape in a reserved band at y = %.3f um" [$net getName] [um [$box yMin]]]
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] == $m6 && [in_band [$box yMin] [$box yMax]]} {
        fail "port [$term getName] has an M6 pin in a reserved band"
      }
    }
  }
}
if {$strap_count == 0} {
  fail "no M6 power straps"
} elseif {[llength $failures] == $before_straps} {
  note "$strap_count M6 power straps, all outside the bands"
}

# SCAN
# Every flop is a scan flop, and two chains run from scan_in[n] through SI and
# QN to scan_out[n], buffers aside, with every SE on scan_en.
proc through_buffers {net} {
  set reached {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out != "NULL"} {
          lappend nets $out
        }
      } else {
        lappend reached $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend reached $bterm
      }
    }
  }
  return $reached
}

set before_scan [llength $failures]
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    fail "[$inst getName] is a $master_name, not a scan flop"
  } elseif {[string match SDF* $master_name]} {
    dict set scan_flops [$inst getName] 0
  }
}
foreach iterm [through_buffers [[$block findBTerm scan_en] getNet]] {
  if {[string match *dbITerm* $iterm] && [[$iterm getMTerm] getName] eq "SE"
      && [dict exists $scan_flops [[$iterm getInst] getName]]} {
    dict set scan_flops [[$iterm getInst] getName] 1
  }
}
set unenabled [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unenabled} {
  fail "$unenabled scan flops have SE off scan_en"
}
set lengths {}
set on_chain {}
foreach chain {0 1} {
  set length 0
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set ended 0
  while {!$ended} {
    set next {}
    foreach target [through_buffers $net] {
      if {[string match *dbBTerm* $target]} {
        if {[$target getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[[$target getMTerm] getName] eq "SI"} {
        lappend next [$target getInst]
      }
    }
    if {$ended} {
      break
    }
    if {[llength $next] != 1} {
      fail "chain $chain breaks after $length flops ([llength $next] SI pins follow)"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $on_chain [$inst getName]]} {
      fail "chain $chain loops at [$inst getName]"
      break
    }
    dict set on_chain [$inst getName] $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
}
set total [dict size $scan_flops]
set missing [expr {$total - [dict size $on_chain]}]
if {$missing} {
  fail "$missing of $total scan flops are on no chain"
}
if {[llength $lengths] == 2 && abs([lindex $lengths 0] - [lindex $lengths 1]) > 0.01 * $total} {
  fail "chain lengths $lengths differ by more than 1%"
}
if {[llength $failures] == $before_scan} {
  note "scan: $total scan flops, chains of $lengths"
}

# VERDICT
if {[llength $failures]} {
  puts "check_floorplan: FAIL ([llength $failures] problems)"
  exit 1
}
puts "check_floorplan: PASS"
