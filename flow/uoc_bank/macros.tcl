# SRAM COLUMNS
# The SRAMs stand in two columns against the left and right edges with their
# pins facing the middle: the left column mirrored (MY), the right one R0.
# Each column holds two tag SRAMs at the pin edge (bottom) and two data SRAMs
# above them. The macros are found by master and sorted by instance name, so
# ways 0 and 1 and slots 0 and 1 go left.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

set srams {fakeram_32x46 {} fakeram7_128x64 {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $srams $master]} {
    dict lappend srams $master [$inst getName]
  }
}
set tags [lsort -dictionary [dict get $srams fakeram_32x46]]
set datas [lsort -dictionary [dict get $srams fakeram7_128x64]]
if {[llength $tags] != 4 || [llength $datas] != 4} {
  error "macros: expected 4 tag and 4 data SRAMs, found [llength $tags] and [llength $datas]"
}

# The SRAM pins are M4 stubs at the M4 track pitch. Each macro's origin is
# raised to the next position that puts its pin centres on M4 tracks.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step

proc bank_track_y {y m4_origin m4_step pin_offset} {
  set steps [expr {int(ceil(double($y + $pin_offset - $m4_origin) / $m4_step))}]
  return [expr {$m4_origin + $steps * $m4_step - $pin_offset}]
}

proc bank_pin_offset {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}

# An SRAM's lowest pin lies 0.048 um above its bottom edge, and the M4
# obstruction of the SRAM below it counts as wide metal, which needs 0.072 um
# to any other M4 shape. Stacked SRAMs keep that spacing between their edges
# before the origin is raised to the track grid, which leaves the router room
# for the lowest pin's access.
set stack_gap [expr {round(0.072 * $dbu)}]

foreach side {left right} {
  if {$side eq "left"} {
    set column [concat [lrange $tags 0 1] [lrange $datas 0 1]]
    set orient MY
  } else {
    set column [concat [lrange $tags 2 3] [lrange $datas 2 3]]
    set orient R0
  }
  set y [$core yMin]
  foreach name $column {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set y [bank_track_y $y $m4_origin $m4_step [bank_pin_offset $master]]
    if {$side eq "left"} {
      set x [$core xMin]
    } else {
      set x [expr {[$core xMax] - [$master getWidth]}]
    }
    place_macro -macro_name $name -orientation $orient -exact \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $inst setPlacementStatus FIRM
    puts "macros: $name [$master getName] $orient at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
    set y [expr {$y + [$master getHeight] + $stack_gap}]
  }
}

# HOLD BUFFER ROOM
# A 4 um strip beside each SRAM's pin edge, just outside the row halo, is
# held to half density. Most of the 504 SRAM inputs get a hold buffer after
# the clock tree, and those buffers belong next to the pins.
set halo $::env(MACRO_ROWS_HALO_X)
foreach name [concat $tags $datas] {
  set box [[$block findInst $name] getBBox]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  if {[[$block findInst $name] getOrient] eq "MY"} {
    set edge [expr {double([$box xMax]) / $dbu + $halo}]
    create_blockage -region [list $edge $bottom [expr {$edge + 4.0}] $top] -max_density 50
  } else {
    set edge [expr {double([$box xMin]) / $dbu - $halo}]
    create_blockage -region [list [expr {$edge - 4.0}] $bottom $edge $top] -max_density 50
  }
}
