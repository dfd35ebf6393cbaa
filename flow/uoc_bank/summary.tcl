# Figures for the run records, printed after each stage from the clock tree on
proc bank_summary {stage} {
  foreach scene {slow fast} {
    foreach {side word} {max setup min hold} {
      set worst ""
      foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts [format "summary %s: %s %s worst slack %s ps" $stage $scene $word \
        [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
    }
  }
  report_tns -max
  report_tns -min
  foreach scene {slow fast} {
    report_clock_latency -scenes $scene
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "summary %s: %d cells, %.1f um2, %d SLVT (%.1f%%)" $stage $cells $area \
    $slvt [expr {100.0 * $slvt / $cells}]]
}
