# BANK MODEL FOR THE GLOBAL ROUTER
# The global router takes each block's obstructions on a layer as one box, and
# with the banks' M6 obstructions it also counted no M7 over about a third of
# the banks, where the abstract has nothing on M7: about 14,900 units of M7
# overflow in runs top-11 to top-13. Without those obstructions, or with the
# same rectangles as routing obstructions of the top, M7 over the banks is
# whole and the reserved M6 bands show (run top-15). While the global router
# runs, the banks therefore use a copy of their abstract without M6
# obstructions, and the top carries the rectangles itself. Both are undone
# before the database is written, so detailed routing sees the abstract as
# it is.
set block [ord::get_db_block]
set bank_master [[ord::get_db] findMaster uoc_bank]
set abstract [lsearch -inline -glob $::env(ADDITIONAL_LEFS) *uoc_bank.lef]
set channel [open $abstract]
set text [read $channel]
close $channel
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
  error "bank_route_model: no OBS section in $abstract"
}
set m6_rects {}
set kept {}
set on_m6 0
foreach line [split $obstructions "\n"] {
  if {[regexp {LAYER (\S+)} $line -> layer]} {
    set on_m6 [expr {$layer eq "M6"}]
  } elseif {$on_m6 && [regexp {RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)} $line -> x0 y0 x1 y1]} {
    lappend m6_rects [list $x0 $y0 $x1 $y1]
    continue
  }
  if {!$on_m6} {
    lappend kept $line
  }
}
if {![llength $m6_rects]} {
  error "bank_route_model: no M6 obstruction in $abstract"
}
regsub {\n  OBS\n.*?\n  END\n} $text "\n  OBS\n[join $kept "\n"]\n  END\n" text
regsub -all {uoc_bank\M} $text uoc_bank_global_route text
set copy $::env(OBJECTS_DIR)/uoc_bank_global_route.lef
set channel [open $copy w]
puts -nonewline $channel $text
close $channel
read_lef $copy
set route_master [[ord::get_db] findMaster uoc_bank_global_route]

# The timer checks a swapped master against its own view, so the copy gets
# the bank's timing views under its name.
foreach corner {slow fast} variable {SLOW_LIB_FILES FAST_LIB_FILES} {
  set view [lsearch -inline -glob $::env($variable) *uoc_bank_$corner.lib]
  set channel [open $view]
  set text [read $channel]
  close $channel
  regsub -all {\muoc_bank\M} $text uoc_bank_global_route text
  regsub {library \(uoc_bank_} $text {library (uoc_bank_global_route_} text
  set view_copy $::env(OBJECTS_DIR)/uoc_bank_global_route_$corner.lib
  set channel [open $view_copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty -corner $corner $view_copy
}
set banks [lsearch -all -inline -exact -index 0 [lmap inst [$block getInsts] {list [[$inst getMaster] getName] $inst}] uoc_bank]
set banks [lmap entry $banks {lindex $entry 1}]
set m6 [[ord::get_db_tech] findLayer M6]

proc bank_model {use} {
  global banks bank_master route_master m6 m6_rects
  set block [ord::get_db_block]
  if {$use} {
    set ::bank_route_obstructions {}
    foreach inst $banks {
      $inst swapMaster $route_master
      set box [$inst getBBox]
      set mirrored [expr {[$inst getOrient] eq "MX"}]
      foreach rect $m6_rects {
        lassign [lmap value $rect {ord::microns_to_dbu $value}] x0 y0 x1 y1
        if {$mirrored} {
          set bottom [expr {[$box yMax] - $y1}]
          set top [expr {[$box yMax] - $y0}]
        } else {
          set bottom [expr {[$box yMin] + $y0}]
          set top [expr {[$box yMin] + $y1}]
        }
        lappend ::bank_route_obstructions \
          [odb::dbObstruction_create $block $m6 [expr {[$box xMin] + $x0}] $bottom [expr {[$box xMin] + $x1}] $top]
      }
    }
  } else {
    foreach obstruction $::bank_route_obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    foreach inst $banks {
      $inst swapMaster $bank_master
    }
  }
}
puts "bank_route_model: [llength $banks] banks, [llength $m6_rects] M6 obstructions each, routed with $copy"
