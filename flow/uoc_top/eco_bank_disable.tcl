source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FASTROUTE_TCL)

# RELEASE 1.2 BANK DISABLE ON RELEASE 1.1'S FINAL DATABASE
# The fill port's configuration register gains eight bank disable bits, loaded
# from ops[15:8] of a configuration packet like the way disable mask, and each
# bank's cfg_enable pin gets the enable register ANDed with its inverted bit.
# New cells go into free sites beside the logic that they serve, and no start
# cell moves. Only the nets whose pins change are routed again.

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The release's extraction at each corner. The changed nets lose it and are
# estimated from placement until they are routed.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc eco_report {label} {
  puts [format "eco_bank_disable: %s setup %.1f ps, hold %.1f ps, %d slew, %d capacitance violators" \
    $label [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_report before

# Each net's pins and each cell's master, place and status before the change.
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [eco_net_pins $net]
  }
}
set cell_state [dict create]
foreach inst [$block getInsts] {
  dict set cell_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# LOOKUPS
# Registers keep the names that synthesis gave them, the RTL name followed by
# the flop type after a dollar sign. The database escapes their brackets.
proc eco_register {name} {
  set name [string map {[ \\[ ] \\]} $name]
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco_bank_disable: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco_bank_disable: net [$net getName] has no driving cell"
}

proc eco_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_bank_disable: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Fillers make room for the new cells and come back at the end. The global
# router follows every change from here on, so that each new or changed net
# gets a route guide.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# TEMPLATE
# Way disable bit 0 has exactly the structure that each bank disable bit
# needs: an OA211 whose inputs are the register's own value, the packet's
# apply term, a NAND of the packet bit and that term, and the synchronous
# reset. The new bits reuse its apply and reset nets.
set template [eco_register "u_fill_port.cfg_way_disable\[0\]"]
set mux [eco_driver [eco_net $template D]]
if {![string match OA211* [[$mux getMaster] getName]]} {
  error "eco_bank_disable: way disable bit 0 is loaded by [[$mux getMaster] getName], not an OA211"
}
set apply_net [eco_net $mux A2]
set reset_net [eco_net $mux C]
set load_gate [eco_driver [eco_net $mux B]]
set load_inputs [list [[eco_net $load_gate A] getName] [[eco_net $load_gate B] getName]]
set template_bit [eco_register "u_fill_port.head_ops\[4\]"]
if {![string match NAND2* [[$load_gate getMaster] getName]] ||
    [lsort $load_inputs] ne [lsort [list [$apply_net getName] [[eco_net $template_bit QN] getName]]]} {
  error "eco_bank_disable: way disable bit 0 is not loaded through a NAND of ops\[4\] and the apply term"
}
set enable_register [eco_register "u_fill_port.cfg_enable"]
puts "eco_bank_disable: apply term [$apply_net getName], reset [$reset_net getName], template [$template getName]"

# NEW CELLS
proc eco_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc eco_connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

set flop_master [[$template getMaster] getName]
set mux_master [[$mux getMaster] getName]
set new_flops {}
set new_cells {}

# The apply term's NOR2 already drives the existing configuration bits, so
# the new bits take it through a buffer of their own (26 loads on the NOR2
# left 50 slew misses in run top-35's first trial).
lassign [eco_center $mux] mux_x mux_y
set apply_buffer [eco_cell BUFx4_ASAP7_75t_L eco_bank_disable_apply $mux_x $mux_y]
set new_apply_net [odb::dbNet_create $block eco_bank_disable_apply_out]
eco_connect $apply_buffer A $apply_net
eco_connect $apply_buffer Y $new_apply_net
lappend new_cells $apply_buffer

set repeater_pitch [expr {$::env(TOP_FUNC_ECO_REPEATER_UM) * $dbu}]
for {set bank 0} {$bank < 8} {incr bank} {
  set data_register [eco_register "u_fill_port.head_ops\[[expr {8 + $bank}]\]"]
  lassign [eco_center $data_register] data_x data_y
  lassign [eco_center $mux] mux_x mux_y
  set x [expr {($data_x + $mux_x) / 2}]
  set y [expr {($data_y + $mux_y) / 2}]

  set flop [eco_cell $flop_master "u_fill_port.cfg_bank_disable\\\[$bank\\\]\$_SDFFE_PN0P_" $x $y]
  set value [eco_cell INVx1_ASAP7_75t_L eco_bank_disable_value_$bank $x $y]
  set load [eco_cell NAND2x1_ASAP7_75t_L eco_bank_disable_load_$bank $x $y]
  set next [eco_cell $mux_master eco_bank_disable_next_$bank $x $y]
  lappend new_flops $flop
  lappend new_cells $flop $value $load $next

  set flop_qn [odb::dbNet_create $block eco_bank_disable_qn_$bank]
  set flop_q [odb::dbNet_create $block eco_bank_disable_q_$bank]
  set load_y [odb::dbNet_create $block eco_bank_disable_load_out_$bank]
  set next_y [odb::dbNet_create $block eco_bank_disable_next_out_$bank]
  eco_connect $flop QN $flop_qn
  eco_connect $value A $flop_qn
  eco_connect $value Y $flop_q
  eco_connect $load A [eco_net $data_register QN]
  eco_connect $load B $new_apply_net
  eco_connect $load Y $load_y
  eco_connect $next A1 $flop_q
  eco_connect $next A2 $new_apply_net
  eco_connect $next B $load_y
  eco_connect $next C $reset_net
  eco_connect $next Y $next_y
  eco_connect $flop D $next_y

  # Bank enable gate beside the bank's pin, fed from the net that reached the
  # pin before.
  set pin [[$block findInst u_bank_$bank] findITerm cfg_enable]
  set enable_net [$pin getNet]
  set pin_box [$pin getBBox]
  set gate [eco_cell AND2x2_ASAP7_75t_L eco_bank_enable_$bank [$pin_box xMin] [$pin_box yMin]]
  lappend new_cells $gate
  set gate_y [odb::dbNet_create $block eco_bank_enable_out_$bank]
  $pin disconnect
  eco_connect $gate A $enable_net
  eco_connect $gate Y $gate_y
  $pin connect $gate_y

  # Repeaters from the register to the gate, the first beside the register
  # and then one every TOP_FUNC_ECO_REPEATER_UM along the line to the pin.
  # An SDFHx1 driving the whole wire reached 1.96 ns of slew at bank 7.
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
  set repeaters [expr {max(1, int(ceil(double($distance) / $repeater_pitch)))}]
  set wire $flop_qn
  for {set index 0} {$index < $repeaters} {incr index} {
    set fraction [expr {double($index) / $repeaters}]
    set repeater_x [expr {round($x + $fraction * ($pin_x - $x))}]
    set repeater_y [expr {round($y + $fraction * ($pin_y - $y))}]
    set repeater [eco_cell BUFx4_ASAP7_75t_L eco_bank_disable_repeater_${bank}_$index $repeater_x $repeater_y]
    lappend new_cells $repeater
    set segment [odb::dbNet_create $block eco_bank_disable_wire_${bank}_$index]
    eco_connect $repeater A $wire
    eco_connect $repeater Y $segment
    set wire $segment
  }
  eco_connect $gate B $wire
  puts "eco_bank_disable: bank $bank, [format %.1f [expr {double($distance) / $dbu}]] um to the pin, $repeaters repeaters"
}

# LEGALIZATION
# Every start cell is locked while the legalizer runs and gets its status back
# afterwards.
proc eco_legalize {} {
  set held [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $::cell_state [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      dict set held [$inst getName] PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $held {
    [$::block findInst $name] setPlacementStatus $status
  }
}
eco_legalize

# CLOCK, SCAN ENABLE AND CHAIN
# Each new flop takes the clock leaf and scan enable net of the nearest top
# register. The eight flops join the chain as one run, between the nearest
# top register and the flop that its output shifts into.
proc eco_nearest_register {inst} {
  lassign [eco_center $inst] x y
  set best ""
  set best_distance 0
  foreach other [$::block getInsts] {
    if {![dict exists $::cell_state [$other getName]] || ![[$other getMaster] isSequential]} {
      continue
    }
    if {[$other findITerm SI] eq "NULL" || [[$other findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    lassign [eco_center $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

foreach flop $new_flops {
  set neighbour [eco_nearest_register $flop]
  eco_connect $flop CLK [eco_net $neighbour CLK]
  eco_connect $flop SE [eco_net $neighbour SE]
  puts "eco_bank_disable: [$flop getName] clocked by [[eco_net $neighbour CLK] getName] beside [$neighbour getName]"
}

proc eco_shift_target {register} {
  foreach iterm [[eco_net $register QN] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}
set chain_source ""
foreach flop $new_flops {
  set candidate [eco_nearest_register $flop]
  if {[eco_shift_target $candidate] ne ""} {
    set chain_source $candidate
    break
  }
}
if {$chain_source eq ""} {
  error "eco_bank_disable: no chain hop starts beside the new flops"
}
set chain_sink [eco_shift_target $chain_source]
set shift_net [eco_net $chain_source QN]
$chain_sink disconnect
foreach flop $new_flops {
  eco_connect $flop SI $shift_net
  set shift_net [eco_net $flop QN]
}
$chain_sink connect $shift_net
puts "eco_bank_disable: chain [$chain_source getName] -> 8 new flops -> [[$chain_sink getInst] getName]"

# REPAIR
# Slew and capacitance on the changed nets, then hold on the new endpoints to
# TOP_FUNC_ECO_HOLD_MARGIN_PS at both corners. Hold buffers go in one at a
# time, since the whole design's repair would also touch release 1.1's
# unchanged paths.
repair_design -verbose
eco_report "after slew repair"

set hold_cell [get_lib_cells */HB1xp67_ASAP7_75t_L]
unset_dont_use $hold_cell
set hold_margin [expr {$::env(TOP_FUNC_ECO_HOLD_MARGIN_PS) * 1e-12}]
proc eco_hold_slack {pin} {
  return [sta::time_ui_sta [get_property $pin slack_min]]
}
set endpoints {}
foreach flop $new_flops {
  lappend endpoints "[$flop getName]/D" "[$flop getName]/SI"
}
lappend endpoints "[[$chain_sink getInst] getName]/[[$chain_sink getMTerm] getName]"
for {set bank 0} {$bank < 8} {incr bank} {
  lappend endpoints u_bank_$bank/cfg_enable
}
proc eco_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "eco_bank_disable: [llength $pin] pins named $name"
  }
  return $pin
}
set hold_buffers 0
foreach endpoint $endpoints {
  for {set round 0} {$round < 6} {incr round} {
    set pin [eco_pin $endpoint]
    set slack [eco_hold_slack $pin]
    if {$slack >= $hold_margin} {
      break
    }
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin -buffer_name eco_hold
    incr hold_buffers
    puts [format "eco_bank_disable: %s hold %.1f ps, buffer added" $endpoint [expr {$slack * 1e12}]]
  }
  puts [format "eco_bank_disable: %s hold %.1f ps" $endpoint [expr {[eco_hold_slack [eco_pin $endpoint]] * 1e12}]]
}
set_dont_use $hold_cell
eco_legalize
eco_report "after hold repair"

# CHANGED NETS
# A net whose pins changed, or which reaches a new or moved cell, loses its
# wires and is routed again. Every other net keeps its wires.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_state $name]} {
    lappend moved $inst
  } elseif {[dict get $cell_state $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend moved $inst
  }
}
set changed [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco_net_pins $net]} {
    dict set changed $name $net
  }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}

# Pins that the router found without an access point among the kept wires in
# an earlier run of this stage (DRT-1231). The wires of every net on such a
# pin's cell and on the cells that touch it are removed before the route, so
# that its single call routes them with the changed nets.
foreach pin_name $::env(TOP_FUNC_ECO_OPEN_PINS) {
  set inst [$block findInst [string map {\\ ""} [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]]
  if {$inst eq "NULL"} {
    error "eco_bank_disable: no instance for pin $pin_name"
  }
  set box [$inst getBBox]
  set reach [expr {round(0.5 * $dbu)}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
        [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}

set destroyed 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_bank_disable: [llength $moved] cells new or moved, [dict size $changed] nets changed, $destroyed wires removed, $hold_buffers hold buffers"

# ROUTING
# One call. A stop on a pin without an access point ends the stage: the pin
# then belongs in TOP_FUNC_ECO_OPEN_PINS, so that the next run opens it first
# and the router's report holds only this call's markers.
global_route -end_incremental -verbose
eco_report "after repair (changed nets on global routes)"
set route_args [list -output_drc $::env(REPORTS_DIR)/7_1_bank_disable_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
    error "eco_bank_disable: $pin_name has no access point; add it to TOP_FUNC_ECO_OPEN_PINS"
  }
  error $message
}
if {![design_is_routed]} {
  set open_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open_nets [$net getName]
    }
  }
  orfs_write_db $::env(RESULTS_DIR)/7_1_bank_disable_open.odb
  error "eco_bank_disable: [llength $open_nets] nets unrouted: [lrange $open_nets 0 19]"
}

# FILL AND SUPPLY
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
puts "eco_bank_disable: placement violations [check_placement -verbose]"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
