source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(FASTROUTE_TCL)

# CLOCK ECO ON THE ROUTED DATABASE
# The global router can take a clock net far round a crowded place. In run
# top-36 the net from a crossbar branch buffer at the spine to its nine leaf
# buffers in the centre channel below was routed over bank 5 to the die's
# south edge and back up the channel, about 160 um for 30 um between its pins.
# Its leaves saw 196 ps of slew, and their 122 registers took the clock 80 ps
# after the rest of their group. Such a net's driver is replaced by a buffer
# at its loads' centre, so that the loads get a short net and the detour
# moves to the buffer's input. That input comes from the net two levels up,
# since the detour costs about a buffer stage: a buffer that kept its stage
# (run top-37) brought the registers 6 ps earlier, not 80.

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The final stage's extraction of the routed wires, at each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set use_bank_model [expr {[[ord::get_db] findMaster uoc_bank] != "NULL"}]
if {$use_bank_model} {
  source flow/uoc_top/bank_route_model.tcl
  bank_model 1
}
source flow/uoc_top/eco_route.tcl
eco_snapshot

remove_fillers
detailed_placement
global_route -start_incremental

# DETOURED CLOCK NETS
# A clock net is detoured when its extracted slew at SS exceeds
# TOP_CLOCK_DETOUR_SLEW_PS at one of its loads. In run top-36 the other nets of
# the tree reached at most 112 ps there, and the detoured one 211 ps.
proc clock_buffer_input {inst} {
  if {$inst == "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
    return "NULL"
  }
  set input [$inst findITerm A]
  if {$input == "NULL" || [$input getNet] == "NULL"} {
    return "NULL"
  }
  return [$input getNet]
}

set limit $::env(TOP_CLOCK_DETOUR_SLEW_PS)
set detoured {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getFirstOutput] == "NULL"} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst > $limit} {
    lappend detoured [list $net $worst]
  }
}

set replaced 0
foreach entry $detoured {
  lassign $entry net worst
  set driver [[$net getFirstOutput] getInst]
  set driver_input [clock_buffer_input $driver]
  if {$driver_input == "NULL" || [$driver_input getFirstOutput] == "NULL"} {
    puts "repair_clock: [$net getName] is not driven by a buffer on a buffered net, left as it is"
    continue
  }
  set feed [clock_buffer_input [[$driver_input getFirstOutput] getInst]]
  if {$feed == "NULL"} {
    puts "repair_clock: [$net getName] has no net two levels up, left as it is"
    continue
  }
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$driver findITerm Y]]
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $loads]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $loads]}]
  }
  set master [$driver getMaster]
  set name clk_detour_$replaced
  set buffer [odb::dbInst_create $block $master $name]
  set buffer_net [odb::dbNet_create $block clknet_$name]
  $buffer_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $buffer_net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "repair_clock: %s, %d loads up to %.1f ps, driver %s replaced by %s at (%.1f, %.1f) on %s" \
    [$net getName] [llength $loads] $worst [$driver getName] $name \
    [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]] [$feed getName]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr replaced
}
puts "repair_clock: $replaced detoured clock nets re-driven"

# BANK TAPS
# The tree balanced the banks' taps against the bank's mean register arrival
# from its own skew report, 231 ps at SS, and the trunk's placement
# estimates. That figure counts the BUFx4 that drives the bank's clock port in
# the bank's constraints, whereas in flat timing the bank's registers see the
# clock 215 ps after its pin, and the routed trunk came out faster than its
# estimate. In flat timing of run top-38 the banks' registers therefore took
# the clock 36 ps ahead of the top's at SS and 20 ps at FF, which cost 29 ps
# of setup into bank 3. Each bank tap gets TOP_BANK_TAP_DELAY_BUFFERS more
# delay buffers. One, about 15 ps at SS and 10 ps at FF, leaves about 14 ps
# of the 25 ps of flat hold from the scan inputs into the banks at FF.
set delay_master [[ord::get_db] findMaster $::env(TOP_CLOCK_DELAY_BUFFER)]
set bank_delays 0
set taps {}
foreach inst [$block getInsts] {
  if {[string match clk_trunk_tap_* [$inst getName]]} {
    lappend taps [$inst getName]
  }
}
foreach tap [lsort $taps] {
  set inst [$block findInst $tap]
  for {set count 0} {$count < $::env(TOP_BANK_TAP_DELAY_BUFFERS)} {incr count} {
    set input [$inst findITerm A]
    set feed [$input getNet]
    set name clk_bank_delay_$bank_delays
    set buffer [odb::dbInst_create $block $delay_master $name]
    set delayed [odb::dbNet_create $block clknet_$name]
    $delayed setSigType CLOCK
    $input disconnect
    $input connect $delayed
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $delayed
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr bank_delays
  }
}
if {$bank_delays != 4 * $::env(TOP_BANK_TAP_DELAY_BUFFERS)} {
  error "repair_clock: $bank_delays delay buffers for the bank taps, expected [expr {4 * $::env(TOP_BANK_TAP_DELAY_BUFFERS)}]"
}
puts "repair_clock: $bank_delays delay buffers ahead of the bank taps"

# LEGALIZATION AND CHANGED NETS
eco_legalize
set moved [eco_remove_changed_wires repair_clock]

# ROUTING
global_route -end_incremental -verbose
if {$use_bank_model} {
  bank_model 0
}
eco_detailed_route repair_clock $::env(REPORTS_DIR)/6_0_repair_clock_drc.rpt $moved

# FILL AND SUPPLY
eco_fill repair_clock

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
