top-39: the clock ECO with delayed bank taps, signed off on run top-36's route
==============================================================================

Run top-39 is the third trial of the clock ECO on run top-36's routed top
(flow variant ``clk3`` of ``make top-eco`` in the same build folder, commit
7ad2159's scripts). It adds to run top-38's step one delay buffer
(``BUFx4_ASAP7_75t_L``) ahead of each bank tap::

    repair_clock: clknet_3_1__leaf_clknet_clk_group_tap_2, 10 loads up to 210.6 ps, driver clkbuf_3_1__f_clknet_clk_group_tap_2 replaced by clk_detour_0 at (253.9, 53.2) on clknet_1_0_0_clknet_clk_group_tap_2
    repair_clock: 4 delay buffers ahead of the bank taps
    repair_clock: 5 cells new, resized or moved (5 new), 11 nets changed, 6 wires removed
    repair_slew: 18 cells new, resized or moved (16 new), 34 nets changed, 18 wires removed
    repair_vt: after setup -137.1 ps (SS), hold 0.8 ps (FF), 7.0 ps (SS), 0 slew violators
    repair_vt: 173 cells swapped to SLVT

The whole repair after routing took 59 minutes beside other runs, 18 of
them in the clock step's detailed routing and 18 in the slew ECO's.

Sign-off
--------

``signoff run`` of a copy of signoff/uoc_top.toml that names this variant
gave every check but ``record``, which has no row for the copy's name::

    SIGNOFF FAIL trial_clk3 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    setup/func/SS pass 0.019205 ns (at least 0), u_store_port.store0_addr_q[11]$_DFF_P_/QN to u_fill_port.ready_q$_SDFF_PN0_/D
    hold/func/FF pass 0.000782 ns (at least 0), u_crossbar_1.ops_q[185]$_DFF_P_/QN to u_crossbar_1.ops_q[180]$_DFF_P_/SI
    port_skew/func/SS/clk pass 0.02966 ns (at most 0.05555), u_crossbar_0.ops_q[106]$_DFF_P_/CLK at 0.5544, mean 0.5247; 0 of 1589 port registers over
    slew/func/SS pass 0 pins over; worst _09355_/B2 0.3127 ns (at most 0.32)
    drop/VDD pass 1.1096 % (at most 1.6), 7.77 mV at clkbuf_leaf_22_clknet_clk_group_tap_2 (255.528, 150.12)
    drop/VSS pass 0.97514 % (at most 1.6), 6.83 mV at clkload87 (8.37, 97.47)

Every own check of the top passed (``make own-checks-top`` on the
variant): the four-state reset simulation, scan shift through all 16
chains (28,800 scan flops), SLVT at 1.31% of the cells, the floorplan check
(3,506 checks) and flat timing in all three modes at SS and FF::

    flat_timing: func slow setup WNS +11.0 ps, TNS 0.0 ps, 202 s: PASS
    flat_timing: func slow clk skew, 28802 registers, arrival 495.3 to 554.4 ps, mean 514.4 ps, spread 59.0 ps (limit 100): PASS
    flat_timing: func fast hold WNS +0.8 ps, TNS 0.0 ps, 204 s: PASS
    flat_timing: func fast clk skew, 28802 registers, arrival 305.8 to 347.8 ps, mean 326.0 ps, spread 42.0 ps (limit 100): PASS

==========================  ============  =============
figure                      run top-36    run top-39
==========================  ============  =============
setup at SS, sign-off       +15.4 ps      +19.2 ps
hold at FF, sign-off        -0.5 ps       +0.8 ps
clk port register skew, SS  75.0 ps       29.7 ps
slew over 0.32 ns           8 pins        none
skew across levels, SS      133.6 ps      59.0 ps
skew across levels, FF      101.3 ps      42.0 ps
flat setup, func SS         -3.4 ps       +11.0 ps
flat hold, func FF          -4.4 ps       +0.8 ps
SLVT share                  2.02%         1.31%
IR drop, VDD / VSS          pass          1.11% / 0.98%
==========================  ============  =============

The run bit's early-start window (``make mbist-start-window`` on this
variant): a ``clk`` edge up to 350.8 ps ahead of the falling ``tck`` edge at
SS, and 222.1 ps at FF, can take a new run bit.

This variant lies outside the build's own folders, so it is a trial. Run
top-40 built the same scripts from a clean clone, and run top-41 made the
release layout from them in one call of ``make signoff``.
