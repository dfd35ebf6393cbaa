# ASAP7 has no scan flop with Q, so each DFFHQNx<n> of the clock's domain
# becomes an SDFHx<n> of the same Vt that keeps the instance name and the D,
# CLK and QN nets. SE goes on the enable port's net, and SI stays open for
# scan_stitch. exclude holds {pattern reason} pairs for flops that a level
# keeps off its chains. Returns the flops left off, with the reasons.
proc scan_swap {clock enable {exclude {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set enable_term [$block findBTerm $enable]
  if {$enable_term == "NULL"} {
    error "scan_swap: no port $enable"
  }
  set enable_net [$enable_term getNet]
  if {$enable_net == "NULL"} {
    set enable_net [odb::dbNet_create $block $enable]
    $enable_term connect $enable_net
  }

  # REGISTERS OF THE DOMAIN
  set registers {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    lappend registers [list [$inst getName] $inst]
  }
  set registers [lsort -dictionary -index 0 $registers]

  set swapped 0
  set left_off {}
  foreach entry $registers {
    lassign $entry name inst
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [string match ICG* $master_name] || [string match SDF* $master_name]} {
      continue
    }

    set reason ""
    foreach rule $exclude {
      lassign $rule pattern why
      if {[string match $pattern $name]} {
        set reason $why
        break
      }
    }
    set twin "NULL"
    if {$reason eq ""} {
      if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin == "NULL"} {
          set reason "no SDFHx$drive in the loaded libraries"
        }
      } elseif {[string match DFFASRHQN* $master_name]} {
        set reason "asynchronous set and reset, which no ASAP7 scan flop has"
      } elseif {[string match DFFL* $master_name]} {
        set reason "falling-edge flop"
      } elseif {[regexp {^D[HL]L} $master_name]} {
        set reason "latch"
      } else {
        set reason "no scan twin for $master_name"
      }
    }
    if {$reason ne ""} {
      lappend left_off [list $name $master_name $reason]
      continue
    }

    # SWAP
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net != "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }

  puts "scan_swap: $swapped flops of clock $clock replaced by SDFH, [llength $left_off] left off"
  foreach entry $left_off {
    lassign $entry name master_name reason
    puts "scan_swap: left off $name ($master_name): $reason"
  }
  return $left_off
}
