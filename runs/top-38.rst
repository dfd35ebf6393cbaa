top-38: the detoured clock net re-driven from two levels up
===========================================================

Run top-38 is the second trial of the clock ECO on run top-36's routed top
(flow variant ``clk2``), with the whole repair after routing behind it: the
clock step, extraction, the slew ECO, extraction, the Vt swap and the final
stage.

Change
------

flow/uoc_top/repair_clock.tcl now takes every load of a clock net whose
slew at SS exceeds 150 ps at one load, and replaces the net's driver with a
buffer of its master at the loads' centre, fed from the net that feeds the
driver's own driver::

    repair_clock: clknet_3_1__leaf_clknet_clk_group_tap_2, 10 loads up to 210.6 ps, driver clkbuf_3_1__f_clknet_clk_group_tap_2 replaced by clk_detour_0 at (253.9, 53.2) on clknet_1_0_0_clknet_clk_group_tap_2
    repair_clock: 1 cells new, resized or moved (1 new), 3 nets changed, 2 wires removed

Detailed routing of the changed nets took 22 min and ended with no
violation.

Results
-------

On the extraction after the clock step, with the late derate::

    clk_detour_0 (the old branch)          122 registers   mean 544.0 ps   max 550.9 ps
    clkbuf_3_0__f_clknet_clk_group_tap_2   157 registers   mean 581.3 ps   max 590.7 ps

The slew ECO then split 15 nets and added 16 cells, and the Vt swap ended
with no slew violator::

    repair_vt: after setup -160.0 ps (SS), hold 0.6 ps (FF), 7.0 ps (SS), 0 slew violators

(the flow's own setup figure times ``scan_en`` from the clock edge, which
sign-off holds by case analysis). ``signoff run`` of a copy of
signoff/uoc_top.toml pointed at this variant, with ``--only
corners,parasitics,slack,clocks,electrical``, passed all five::

    PASS  electrical   19 of 19 items passed
    PASS  slack        60 of 60 items passed
    PASS  clocks       24 of 24 items passed
    port_skew/func/SS/clk pass 0.029508 ns (at most 0.05555), u_crossbar_0.ops_q[106]$_DFF_P_/CLK at 0.5542, mean 0.5246; 0 of 1589 port registers over
    figures: period_ns=1.111 setup_slack_ns=0.01619 hold_slack_ns=0.000596

Flat timing in func (``make flat-timing FLAT_MODES=func`` on this variant)
passed the skew across the levels, 83.2 ps at SS and 51.5 ps at FF, but not
its slack::

    flat_timing: func slow setup into the banks, worst -6.0 ps, u_fill_port.head_q[343]$_DFFE_PP_/QN to u_bank_7/request_tag_q[19]$_DFF_P_/D: FAIL
    flat_timing: func fast hold out of the banks, worst -0.4 ps, u_bank_5/u_lookup.rsp_ops[171]$_DFF_P_/QN to u_crossbar_0.ops_q[171]$_DFF_P_/D: FAIL

Both misses come from the banks' clock, which reaches their registers
ahead of the top's: the top's registers had a mean of 524.9 ps at SS and
331.2 ps at FF, the banks' 484 to 493 ps and 307 to 314 ps. The tree
balanced the bank taps against the bank's mean register arrival from its
own skew report, 231 ps at SS. That report counts the BUFx4 that drives the
bank's clock port in its constraints, whose loads see the edge 13 to 17 ps
late at SS, while in flat timing the registers see the clock 215 ps after
the bank's pin; the routed trunk also came out faster than the placement
estimate that the tree was balanced on. Run top-39 adds a delay buffer ahead
of each bank tap in the same step.

Not run: DRC, LVS, IR and the other sign-off checks, the flat timing of
shift and bist, and the other own checks.
