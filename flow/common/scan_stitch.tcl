# The placed scan flops whose SI is still open are cut into equal groups by
# x, one for each {head tail} pair of chains, from left to right. A group is
# walked up and down in vertical stripes of about stripe_width um, so its
# chain starts and ends at the bottom edge. Head and tail are ports or
# INSTANCE/PIN names. A flop that matches a pattern in follow (a
# synchronizer's first stage) goes directly ahead of the flop it feeds, so
# that no chain ends on it and its output reaches no other flop.
proc scan_stitch {chains {follow {}} {stripe_width 12.0} {report ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # FLOPS
  set flops {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si == "NULL" || [$si getNet] != "NULL"} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan_stitch: [$inst getName] is not placed"
    }
    lappend flops $inst
  }
  set chain_count [llength $chains]
  if {[llength $flops] < $chain_count} {
    error "scan_stitch: [llength $flops] open scan flops for $chain_count chains"
  }

  # SYNCHRONIZER PAIRS
  # A first stage moves with its second stage, which it must precede.
  set leader {}
  foreach inst $flops {
    set name [$inst getName]
    foreach pattern $follow {
      if {[string match $pattern $name]} {
        set next [scan_stitch_follower $inst]
        if {$next == "NULL"} {
          error "scan_stitch: first stage $name feeds no single scan flop"
        }
        dict set leader [$next getName] $inst
      }
    }
  }
  set leaders [lmap inst [dict values $leader] {$inst getName}]

  # ORDER
  set placed {}
  foreach inst $flops {
    if {[$inst getName] in $leaders} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend placed [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getName] $inst]
  }
  set placed [lsort -real -index 0 [lsort -dictionary -index 2 $placed]]
  set total [llength $placed]

  set chain_flops {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {($total * $chain) / $chain_count}]
    set last [expr {($total * ($chain + 1)) / $chain_count - 1}]
    set group [lrange $placed $first $last]
    set left [lindex $group 0 0]
    set right [lindex $group end 0]
    set stripes [expr {max(2, 2 * round(($right - $left) / (2.0 * $stripe_width)))}]
    set pitch [expr {max(($right - $left) / $stripes, 1e-3)}]

    set keyed {}
    foreach entry $group {
      lassign $entry x y name inst
      set stripe [expr {min($stripes - 1, int(($x - $left) / $pitch))}]
      set height [expr {$stripe % 2 ? -$y : $y}]
      lappend keyed [list $stripe $height $name $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 [lsort -dictionary -index 2 $keyed]]]

    set order {}
    foreach entry $keyed {
      set inst [lindex $entry 3]
      if {[dict exists $leader [$inst getName]]} {
        lappend order [dict get $leader [$inst getName]]
      }
      lappend order $inst
    }
    lappend chain_flops $order
  }

  # CONNECT
  set lengths {}
  foreach pair $chains order $chain_flops {
    lassign $pair head tail
    set net [scan_stitch_head_net $head]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $qn connect $net
      }
    }
    scan_stitch_tail $tail $net
    lappend lengths [llength $order]
    puts "scan_stitch: $head -> $tail, [llength $order] flops"
  }

  if {$report ne ""} {
    set out [open $report w]
    foreach pair $chains order $chain_flops {
      puts $out "chain [lindex $pair 0] -> [lindex $pair 1] length [llength $order]"
      foreach inst $order {
        puts $out "  [$inst getName]"
      }
    }
    close $out
  }
  return $lengths
}

# The one scan flop that a flop's QN reaches through buffers and inverters.
proc scan_stitch_follower {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net == "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[$load findITerm SI] != "NULL"} {
        lappend found $load
      } elseif {[llength [scan_stitch_outputs $load]] == 1 && [llength [scan_stitch_inputs $load]] == 1} {
        lappend nets [[lindex [scan_stitch_outputs $load] 0] getNet]
      } else {
        return "NULL"
      }
    }
  }
  if {[llength [lsort -unique $found]] != 1} {
    return "NULL"
  }
  return [lindex $found 0]
}

proc scan_stitch_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc scan_stitch_outputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc scan_stitch_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc scan_stitch_is_tie {inst} {
  return [expr {[llength [scan_stitch_inputs $inst]] == 0 && [llength [scan_stitch_outputs $inst]] == 1}]
}

# The net that drives the first SI. An input port keeps its port buffer: the
# chain starts on the buffer's output, and a port with no buffer gets one.
proc scan_stitch_head_net {head} {
  set block [ord::get_db_block]
  set term [$block findBTerm $head]
  if {$term == "NULL"} {
    lassign [split $head /] inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net [$iterm getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block [string map {/ _} $head]]
      $iterm connect $net
    }
    return $net
  }

  set net [$term getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [scan_stitch_is_buffer [[lindex $loads 0] getInst]]} {
    return [[lindex [scan_stitch_outputs [[lindex $loads 0] getInst]] 0] getNet]
  }
  if {[llength $loads] > 0} {
    error "scan_stitch: $head already drives logic"
  }
  return [scan_stitch_buffer $net [string map {[ _ ] ""} $head] [$term getBBox]]
}

# Drive the chain's last QN into the tail. An output port that the RTL tied
# low loses the tie cell and keeps (or gets) its port buffer.
proc scan_stitch_tail {tail net} {
  set block [ord::get_db_block]
  set term [$block findBTerm $tail]
  if {$term == "NULL"} {
    lassign [split $tail /] inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {[$iterm getNet] != "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    return
  }

  # Walk back from the port through buffers to the tie cell.
  set port_net [$term getNet]
  set path {}
  set walk $port_net
  while {1} {
    set drivers {}
    foreach iterm [$walk getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      error "scan_stitch: $tail is not driven by one tie cell or buffer"
    }
    set driver [[lindex $drivers 0] getInst]
    lappend path $driver
    if {[scan_stitch_is_tie $driver]} {
      break
    }
    if {![scan_stitch_is_buffer $driver]} {
      error "scan_stitch: $tail is driven by logic ([$driver getName]), not by a tie"
    }
    set walk [[lindex [scan_stitch_inputs $driver] 0] getNet]
  }

  set port_buffer [lindex $path 0]
  if {[scan_stitch_is_tie $port_buffer]} {
    [lindex [scan_stitch_outputs $port_buffer] 0] disconnect
    odb::dbInst_destroy $port_buffer
    set inner [scan_stitch_buffer_out $port_net [string map {[ _ ] ""} $tail] [$term getBBox]]
    set path {}
    set port_buffer $inner
  } else {
    [lindex [scan_stitch_inputs $port_buffer] 0] disconnect
  }
  [lindex [scan_stitch_inputs $port_buffer] 0] connect $net

  # Remove the buffers and the tie that now drive nothing.
  foreach inst [lrange $path 1 end] {
    set out [[lindex [scan_stitch_outputs $inst] 0] getNet]
    if {$out != "NULL" && [llength [$out getITerms]] > 1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && ![$iterm isSpecial]} {
        set old [$iterm getNet]
        $iterm disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
          odb::dbNet_destroy $old
        }
      }
    }
    odb::dbInst_destroy $inst
  }
}

# A port buffer between an input port's net and a new net, which it returns.
proc scan_stitch_buffer {port_net stem box} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
  set inst [odb::dbInst_create $block $master "${stem}_port_buffer"]
  set out [odb::dbNet_create $block "${stem}_buffered"]
  [lindex [scan_stitch_inputs $inst] 0] connect $port_net
  [lindex [scan_stitch_outputs $inst] 0] connect $out
  scan_stitch_place $inst $box
  return $out
}

# A port buffer that drives an output port's net; returns the buffer.
proc scan_stitch_buffer_out {port_net stem box} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
  set inst [odb::dbInst_create $block $master "${stem}_port_buffer"]
  [lindex [scan_stitch_outputs $inst] 0] connect $port_net
  scan_stitch_place $inst $box
  return $inst
}

proc scan_stitch_place {inst box} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
