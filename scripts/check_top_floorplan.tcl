# DATABASE AND SETTINGS
# TOP_ODB and TOP_CONFIG name others than the floorplan and the flow's config.
set odb_file build/uoc_top/results/asap7/uoc_top/base/2_floorplan.odb
if {[info exists ::env(TOP_ODB)]} {
  set odb_file $::env(TOP_ODB)
}
set config_file flow/uoc_top/config.mk
if {[info exists ::env(TOP_CONFIG)]} {
  set config_file $::env(TOP_CONFIG)
}

set failures {}
set checks 0

# Counts a check, and records the message when the condition (an expression
# in the caller's scope) is false
proc expect {condition message} {
  global failures checks
  incr checks
  if {![uplevel 1 [list expr $condition]]} {
    lappend failures [uplevel 1 [list subst $message]]
  }
}

proc finish {} {
  global failures checks
  if {[llength $failures]} {
    foreach message $failures {
      puts "check_top_floorplan: FAIL $message"
    }
    puts "check_top_floorplan: [llength $failures] of $checks checks failed"
    exit 1
  }
  puts "check_top_floorplan: all $checks checks passed"
  exit 0
}

foreach file [list $odb_file $config_file] {
  if {![file exists $file]} {
    puts "check_top_floorplan: FAIL $file is missing"
    exit 1
  }
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc track_grid {layer_name axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$grid eq "NULL"} {
    return {}
  }
  return [lrange [$grid getGridPattern$axis 0] 0 2]
}

# BANKS
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "uoc_bank"} {
    lappend banks $inst
  }
}
expect {[llength $banks] == 8} "expected 8 instances of uoc_bank, found [llength $banks]"
if {![llength $banks]} {
  finish
}

set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set north {}
set south {}
foreach inst $banks {
  set box [$inst getBBox]
  expect {[$inst isPlaced]} "[$inst getName] is not placed"
  if {[$box yMin] > $die_middle} {
    lappend north $inst
    expect {[$inst getOrient] eq "R0"} "[$inst getName] in the north row is [$inst getOrient], not R0"
  } else {
    lappend south $inst
    expect {[$inst getOrient] eq "MX"} "[$inst getName] in the south row is [$inst getOrient], not MX"
  }
}
expect {[llength $north] == 4 && [llength $south] == 4} \
  "rows hold [llength $north] banks north and [llength $south] south, not 4 and 4"

# PIN EDGES
# Every signal pin of a bank lies within 1 um of the bank edge that faces the spine.
foreach inst $banks {
  set box [$inst getBBox]
  set facing [expr {$inst in $north ? [$box yMin] : [$box yMax]}]
  set away 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found && abs($y - $facing) > $dbu} {
      incr away
    }
  }
  expect {$away == 0} "[$inst getName] has $away signal pins away from its spine edge"
}

# CHANNELS
# Gaps between neighbours in a row: at most 10 um and whole M5 and M7 pitches.
lassign [track_grid M5 X] m5_origin m5_count m5_pitch
lassign [track_grid M7 X] m7_origin m7_count m7_pitch
expect {$m5_pitch ne "" && $m7_pitch ne ""} "no M5 or M7 track grid in the database"
foreach row [list $north $south] {
  set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  foreach left [lrange $sorted 0 end-1] right [lrange $sorted 1 end] {
    set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
    expect {$gap > 0 && $gap <= 10 * $dbu} \
      "channel between [$left getName] and [$right getName] is [um $gap] um, not over 0 and at most 10"
    expect {$m5_pitch ne "" && $gap % $m5_pitch == 0 && $gap % $m7_pitch == 0} \
      "channel between [$left getName] and [$right getName] ([um $gap] um) is not a whole number of M5 and M7 pitches"
  }
}

# TRACK GRID
# The bank's own tracks repeat the top's offsets from its origin. An origin on
# a whole M5 pitch then keeps its M5 pins on the top's M5 tracks, and its M6
# tracks stay on the top's when an R0 bank sits on a whole M6 pitch and an MX
# bank's upper edge sits twice the M6 offset above one.
lassign [track_grid M6 Y] m6_origin m6_count m6_pitch
foreach inst $banks {
  set box [$inst getBBox]
  expect {$m5_pitch ne "" && [$box xMin] % $m5_pitch == 0} \
    "[$inst getName] x origin [um [$box xMin]] is off the M5 track grid"
  if {[$inst getOrient] eq "MX"} {
    set mirrored [expr {[$box yMax] - 2 * $m6_origin}]
    expect {$m6_pitch ne "" && $mirrored % $m6_pitch == 0} \
      "[$inst getName] (MX) upper edge [um [$box yMax]] leaves its M6 tracks off the top's grid"
  } else {
    expect {$m6_pitch ne "" && [$box yMin] % $m6_pitch == 0} \
      "[$inst getName] y origin [um [$box yMin]] is off the M6 track grid"
  }
}

# PORT SIDES
set sides {
  north {clk rst_n fetch* redirect* flush*}
  west  {fill*}
  east  {store* snoop* tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out*}
  south {dec*}
}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set box [$term getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  expect {$expected ne ""} "port $name belongs to no side in the pin plan"
  expect {$side eq $expected} "port $name is on the $side side, not $expected"
}

# ROUTING LAYERS
# The flow routes signals on M1 to M7. M8 and M9 carry VDD and VSS only, and
# both nets have straps on both layers.
set config [open $config_file]
set settings [read $config]
close $config
expect {[regexp -line {^export MAX_ROUTING_LAYER\s*=\s*M7\s*$} $settings]} \
  "$config_file does not set MAX_ROUTING_LAYER = M7"
set m7_level [[$tech findLayer M7] getRoutingLevel]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      expect {$level >= 1 && $level <= $m7_level} \
        "port [$term getName] has a pin on [[$box getTechLayer] getName], outside M1 to M7"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $m7_level} {
      expect 0 "signal net [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  expect {$net ne "NULL"} "no supply net $name"
  if {$net eq "NULL"} {
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach layer {M8 M9} {
    expect {[dict exists $layers $layer]} "supply net $name has no straps on $layer"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        expect 0 "net [$net getName] is not a supply but has special wires on M8 or M9"
      }
    }
  }
}

finish
