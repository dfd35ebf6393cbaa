# Units are ps and fF, as in the ASAP7 Liberty files. A mode file sets
# ::uoc_mode to func, shift or bist before it sources this file. Without it
# (the implementation flow) the functional mode applies with scan_en left
# free, so that repair buffers the scan enable tree, which case analysis
# would leave as one net of 2,000 loads. The shift paths are timed in the
# flow too, at the faster clock, because the scan flops' SI arcs ignore SE.
if {![info exists ::uoc_mode]} {
  set ::uoc_mode flow
}

# CLOCKS
if {$::uoc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1111
}
set tck_period 40000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 35 [get_clocks {clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk tck}]

# MODES
switch $::uoc_mode {
  flow {
    # Implementation flow: the resets go through their synchronizers.
    set_case_analysis 0 [get_ports test_mode]
  }
  func {
    # Functional mode: scan and test mode are off.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: the resets go through their synchronizers.
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    # Shift mode: the scan enable is high and opens every clock gate.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: test_mode passes the resets around their synchronizers.
    set_case_analysis 1 [get_ports test_mode]
  }
  bist {
    # MBIST mode: scan is off, as in functional mode.
    set_case_analysis 0 [get_ports scan_en]
    # MBIST mode: the resets go through their synchronizers.
    set_case_analysis 0 [get_ports test_mode]

    # The MBIST select is the engine's active register inside each bank, whose
    # output is QN, so 0 there means active. Only flat timing sees it. With the
    # banks' abstracts it is hidden, and the bank's own bist mode covers the
    # paths that it switches.
    set bist_select [get_cells -quiet -hierarchical u_mbist.active*]
    if {[llength $bist_select]} {
      # MBIST mode: every bank holds its SRAM input selects at the muxes.
      source constraints/mbist_select.tcl
      mbist_select_case $bist_select
    }
  }
}

# DRIVERS AND LOADS
# Every input, the clocks too, comes from a BUFx4 in the neighbouring unit.
# Every output drives 4 fF, about three gate inputs and 10 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only. They are seen in flat timing alone,
# since at the top they sit inside the banks' abstracts.
foreach sram {fakeram_32x46 fakeram7_128x64} {
  set typical_only [get_lib_cells -quiet */$sram]
  if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late -cell_delay 1.10 $typical_only
  }
}

# PORT BUDGETS
# The specification's budgets, counted from the mean clock arrival at the
# port registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set test [at_mean_arrival tck]

# The flow repairs input hold 10 ps early. The budgets count from the port
# registers' mean clock arrival, which moves against a single capture
# register from global routing to extraction. In run top-17 one input path
# lost 16.7 ps of hold slack that way and missed at FF by 1.7 ps.
proc budget {direction reference max ports} {
  set_${direction}_delay {*}$reference -max $max $ports
  set min 0
  if {$direction eq "input" && $::uoc_mode eq "flow"} {
    set min -10
  }
  set_${direction}_delay {*}$reference -min $min $ports
}

# Lookup, redirect and flush (north)
budget input $core 390 [get_ports {fetch?_valid fetch?_addr* redirect_valid}]
budget output $core 390 [get_ports {fetch?_ready flush_valid flush_id* flush_snoop}]

# Decoded output (south)
budget output $core 440 [get_ports {dec?_*}]

# Fill (west)
budget input $core 500 [get_ports {fill_valid fill_cfg fill_addr* fill_ppn* fill_count* fill_ops*}]
budget output $core 500 [get_ports fill_ready]

# Store and snoop (east)
budget input $core 610 [get_ports {store?_* snoop_*}]

# Test access port (east), a fifth of the tck period on each side
budget input $test 8000 [get_ports {tms tdi}]
budget output $test 8000 [get_ports tdo]

# Scan (east). The tester gets 30% of the shift period. In the at-speed
# modes the chains do not shift, and the ports keep a tenth of the period so
# that the chains still route sensibly.
if {$::uoc_mode eq "shift"} {
  set scan_budget [expr {round(0.30 * $clk_period)}]
} else {
  set scan_budget [expr {round(0.10 * $clk_period)}]
}
budget input $core $scan_budget [get_ports scan_in*]
budget output $core $scan_budget [get_ports scan_out*]

# Static test controls, held by case analysis in every sign-off mode. The
# flow times scan_en only so that its tree to 2,000 loads is built and sized.
# At the flow's 1.111 ns its path through a bank to the clock gates' SE pins
# cannot also carry the 30% budget, which it needs only in shift mode at
# 10 ns, and setup repair on the global routes spent its passes on it
# (-350 ps), so in the flow scan_en counts from the clock edge with no
# external delay.
if {$::uoc_mode eq "flow"} {
  budget input $core 0 [get_ports scan_en]
  budget input $core [expr {round(0.30 * $clk_period)}] [get_ports test_mode]
} else {
  budget input $core [expr {round(0.30 * $clk_period)}] [get_ports {scan_en test_mode}]
}

# RESETS
# trst_n is asynchronous to tck. It is bounded to a tenth of the tck period,
# and its release is retimed by the TAP's reset synchronizer.
set_max_delay 4000 -ignore_clock_latency -from [get_ports trst_n]
# Asynchronous test reset: no hold check against any clock.
set_false_path -hold -from [get_ports trst_n]

if {$::uoc_mode eq "shift"} {
  # In shift mode test_mode passes rst_n straight to the registers, and the
  # tester drives it like any scan input.
  budget input $core [expr {round(0.30 * $clk_period)}] [get_ports rst_n]
  # The reset synchronizer still takes rst_n asynchronously, but test_mode
  # selects rst_n around it, so its flops drive nothing in this mode and
  # their release against clk has no removal check.
  set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_rst_sync.stage_*_q*/RESETN}]
} else {
  # rst_n asserts asynchronously and is released through the two-flop reset
  # synchronizer, so it is bounded to one clock period from the port.
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
  # Asynchronous core reset: no hold check against clk.
  set_false_path -hold -from [get_ports rst_n]
}

# CLOCK CROSSINGS
# The MBIST run level launches at the falling tck edge and crosses to clk
# through a two-flop synchronizer. MBIST done crosses from clk to tck through
# another, and the fail bits that it qualifies come from a register that
# loads only when a run ends, so they are stable while tck can see done high.
# Each direction is bounded to one clk period from either tck edge, without
# clock latency, and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Asynchronous crossing from tck to clk: no hold check.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Asynchronous crossing from clk to tck: no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
