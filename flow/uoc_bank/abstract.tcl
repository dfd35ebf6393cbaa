source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS
# The flow's constraints, scan paths included, without the input drivers,
# since the model would count the clock input's BUFx4 into every arc. The
# clocks are propagated through the built tree, so the arcs carry the bank's
# insertion delay, and the parasitics are the final extraction.
set ::uoc_view 1
set ::clock_tree_built 1
read_sdc constraints/uoc_bank_common.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]

# TIMING VIEW
# One corner a session (CORNERS names it), and the LEF with the slow one.
set corner $::env(CORNERS)

# The view's setup and hold values at the input pins are scalars, taken at
# one input transition. With an ideal one, flat timing of run top-17 read a
# path into bank 4 48 ps later than the view did, at 60 ps of slew. The slow
# and typical views are therefore taken at BANK_PIN_SLEW_PS, which four in
# five of the top's drivers into bank pins met in that run, and the fast view
# keeps the ideal transition, which is the pessimistic side for hold.
if {$corner ne "fast"} {
  set_input_transition $::env(BANK_PIN_SLEW_PS) [all_inputs -no_clocks]
}
set out $::env(BANK_ABSTRACT)
file mkdir $out
write_timing_model -library_name uoc_bank_$corner -cell_name uoc_bank $out/uoc_bank_$corner.lib
puts "abstract: wrote $out/uoc_bank_$corner.lib"
if {$corner eq "slow"} {
  # LEF
  # The abstract blocks M1 to M6 over the whole bank except where the top may
  # route: the reserved M6 bands (with one spacing of margin, as the bank's own
  # blockage leaves it) and the strip of M5 at the pin edge below the pins' top.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set m6 [[ord::get_db_tech] findLayer M6]
  set spacing [$m6 getSpacing]
  set open {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] == $m6} {
      lappend open [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
    }
  }
  set open [lsort -integer -index 0 $open]
  set pin_top 0
  foreach term [$block getBTerms] {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M5"} {
          set pin_top [expr {max($pin_top, [$box yMax])}]
        }
      }
    }
  }

  proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
  }
  set x0 [um [$die xMin]]
  set x1 [um [$die xMax]]
  set obs "  OBS\n"
  foreach layer {M1 M2 M3 M4} {
    append obs "    LAYER $layer ;\n      RECT $x0 [um [$die yMin]] $x1 [um [$die yMax]] ;\n"
  }
  append obs "    LAYER M5 ;\n      RECT $x0 [um $pin_top] $x1 [um [$die yMax]] ;\n"
  append obs "    LAYER M6 ;\n"
  set bottom [$die yMin]
  foreach band $open {
    lassign $band band_bottom band_top
    if {$band_bottom > $bottom} {
      append obs "      RECT $x0 [um $bottom] $x1 [um $band_bottom] ;\n"
    }
    set bottom [expr {max($bottom, $band_top)}]
  }
  if {$bottom < [$die yMax]} {
    append obs "      RECT $x0 [um $bottom] $x1 [um [$die yMax]] ;\n"
  }
  append obs "  END\n"

  set raw $out/uoc_bank.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw
  set in [open $raw]
  set text [read $in]
  close $in
  file delete $raw
  if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obs" text]} {
    error "abstract: no OBS section in the written LEF"
  }
  # SUPPLY PIN SEGMENTS
  # The top's IR solver draws a block's current at the centre of each pin
  # shape. Written whole, a 117 um M6 strap took all of its current at its
  # middle, through the few top stacks there (run top-30). Each strap is
  # therefore written as one segment per M5 strap of its net, centred near
  # the crossing where the bank's own grid takes the current.
  set m5 [[ord::get_db_tech] findLayer M5]
  foreach name {VDD VSS} {
    set crossings {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] == $m5 && [$box getDY] > 10 * $dbu} {
          lappend crossings [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    set crossings [lsort -integer -unique $crossings]
    if {[llength $crossings] < 2} {
      error "abstract: $name has [llength $crossings] M5 straps"
    }
    if {![regexp "\n  PIN $name\n.*?\n  END $name\n" $text section]} {
      error "abstract: no PIN $name in the written LEF"
    }
    set layer ""
    set lines {}
    set segments 0
    foreach line [split $section "\n"] {
      regexp {^\s*LAYER (\S+) ;} $line -> layer
      if {$layer ne "M6" || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
          || $x1 - $x0 < 4.0} {
        lappend lines $line
        continue
      }
      set bounds [list [expr {round($x0 * $dbu)}]]
      foreach left [lrange $crossings 0 end-1] right [lrange $crossings 1 end] {
        set middle [expr {($left + $right) / 2}]
        if {$middle > [lindex $bounds end] && $middle < round($x1 * $dbu)} {
          lappend bounds $middle
        }
      }
      lappend bounds [expr {round($x1 * $dbu)}]
      foreach left [lrange $bounds 0 end-1] right [lrange $bounds 1 end] {
        lappend lines "${indent}RECT  [um $left] $y0 [um $right] $y1 ;"
        incr segments
      }
    }
    set text [string map [list $section [join $lines "\n"]] $text]
    puts "abstract: $name M6 pins in $segments segments"
  }

  set lef [open $out/uoc_bank.lef w]
  puts -nonewline $lef $text
  close $lef
  puts "abstract: wrote $out/uoc_bank.lef, M6 open in [llength $open] bands"
}
