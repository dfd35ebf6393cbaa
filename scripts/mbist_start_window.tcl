# Settings come from the environment (make mbist-start-window): WINDOW_CORNER
# (slow or fast), WINDOW_LIBS (that corner's Liberty files, the bank's view
# among them), WINDOW_NETLIST, WINDOW_SPEF and WINDOW_SDC.

foreach name {WINDOW_CORNER WINDOW_LIBS WINDOW_NETLIST WINDOW_SPEF WINDOW_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "mbist_start_window: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(WINDOW_CORNER)

# DESIGN
# One corner a session, with the routed top's parasitics and the bank as its
# timing view
foreach lib $::env(WINDOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(WINDOW_NETLIST)
link_design uoc_top
set ::clock_tree_built 1
read_sdc $::env(WINDOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(WINDOW_SPEF)

# PINS
# The run bit's register loads at the falling tck edge, and the first stage of
# its synchronizer takes it on clk.
proc one_pin {pattern} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] != 1} {
    puts "mbist_start_window: FAIL, [llength $pins] pins match $pattern"
    exit 1
  }
  return $pins
}
set run_clock [one_pin {u_tap.mbist_run$_DFFE_NN0P_/CLK}]
set stage_data [one_pin {u_mbist_control.u_run_sync.stage_1_q$_DFF_P_/D}]
set stage_clock [one_pin {u_mbist_control.u_run_sync.stage_1_q$_DFF_P_/CLK}]

# A run starts on a rising run bit, and the synchronizer takes it at a rising
# clk edge.
proc arrival {pin which} {
  set value [get_property $pin arrival_${which}_rise]
  if {$value eq "" || abs($value) > 1e20} {
    puts "mbist_start_window: FAIL, [get_full_name $pin] has no $which arrival"
    exit 1
  }
  return $value
}

# WINDOW
# Times count from the falling tck edge at the port, which lies half a tck
# period after the rising one, and from the clk edge at its port. Early
# arrivals carry the early derate and late ones the late derate.
set tck_fall [expr {[get_property [get_clocks tck] period] / 2.0}]
set data_early [expr {[arrival $stage_data min] - $tck_fall}]
set data_late [expr {[arrival $stage_data max] - $tck_fall}]
set clock_early [arrival $stage_clock min]
set clock_late [arrival $stage_clock max]
puts [format "mbist_start_window: %s run bit at the synchronizer %.1f to %.1f ps after the falling tck edge" \
  $corner $data_early $data_late]
puts [format "mbist_start_window: %s clk at the synchronizer %.1f to %.1f ps after its edge" \
  $corner $clock_early $clock_late]
puts [format "mbist_start_window: %s a clk edge up to %.1f ps ahead of the falling tck edge can take the new run bit" \
  $corner [expr {$clock_late - $data_early}]]
