top-40: release 1.3 from a clean clone, with the clock ECO
==========================================================

Run top-40 builds release 1.3 in a clean clone with an empty build folder.
Run top-41 replaced it as the release layout, made by one call of
``make signoff``.

How it ran
----------

``make signoff`` of commit 331776a started at 14:52. The bank's flow ran
beside the top's synthesis, and the bank's sign-off and own checks beside
the top's flow::

    SIGNOFF PASS uoc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    POWER RATIO PASS: virus/fetch cell power of u_bank_0 3.038, limit 1.5

The bank's final database is release 1.1's byte for byte (sha1 6ca163a3),
so its figures are run bank-32's (run bank-34 in runs/uoc_bank.csv). The
top's databases equal run top-36's at every stage compared: the tree
(4_cts.odb), the global routes (5_1_grt.odb, sha1 03f55c7e) and the routed
and filled database (5_route.odb, 6_1_fill.odb, sha1 dc4e2dfa).

That commit's repair after routing has no clock step, so the call was
stopped at 18:35, 3 h 43 min after it began, as the repair started. The
checkout was moved to commit 6741f2b, which adds the clock ECO and changes
nothing that the earlier stages read, and ``make top-eco top-bumps`` ran in
the same folder (61 minutes), then ``signoff run signoff/uoc_top.toml
--record`` beside ``make own-checks-top``. The first sign-off call failed
only on the pending list, whose rows no longer failed, and was stopped; the
rows were removed (commit 2ba9361) and sign-off ran again.

The repair after routing::

    repair_clock: clknet_3_1__leaf_clknet_clk_group_tap_2, 10 loads up to 210.6 ps, driver clkbuf_3_1__f_clknet_clk_group_tap_2 replaced by clk_detour_0 at (253.9, 53.2) on clknet_1_0_0_clknet_clk_group_tap_2
    repair_clock: 4 delay buffers ahead of the bank taps
    repair_slew: 18 cells new, resized or moved (16 new), 34 nets changed, 18 wires removed
    repair_vt: after setup -137.1 ps (SS), hold 0.8 ps (FF), 7.0 ps (SS), 0 slew violators

Its final database, netlist and filled database are run top-39's byte for
byte (6_final.odb sha1 fa9b3af0, 6_final.v 035d9067, 6_1_fill.odb
20614383).

Sign-off
--------

``signoff run signoff/uoc_top.toml --record`` (23 minutes at 12 jobs)::

    SIGNOFF PASS uoc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS pass 0.019205 ns (at least 0), u_store_port.store0_addr_q[11]$_DFF_P_/QN to u_fill_port.ready_q$_SDFF_PN0_/D
    hold/func/FF pass 0.000782 ns (at least 0), u_crossbar_1.ops_q[185]$_DFF_P_/QN to u_crossbar_1.ops_q[180]$_DFF_P_/SI
    port_skew/func/SS/clk pass 0.02966 ns (at most 0.05555), u_crossbar_0.ops_q[106]$_DFF_P_/CLK at 0.5544, mean 0.5247; 0 of 1589 port registers over
    drop/VDD pass 1.1096 % (at most 1.6), 7.77 mV at clkbuf_leaf_22_clknet_clk_group_tap_2 (255.528, 150.12)
    drop/VSS pass 0.97514 % (at most 1.6), 6.83 mV at clkload87 (8.37, 97.47)

The figures equal run top-39's, and runs/signoff.csv holds them.

Own checks: the four-state reset simulation, scan shift through all 16
chains, SLVT 1.31%, the floorplan check and flat timing in func, shift and
bist at SS and FF pass::

    flat_timing: func slow setup WNS +11.0 ps, TNS 0.0 ps, 237 s: PASS
    flat_timing: func slow clk skew, 28802 registers, arrival 495.3 to 554.4 ps, mean 514.4 ps, spread 59.0 ps (limit 100): PASS
    flat_timing: func fast hold WNS +0.8 ps, TNS 0.0 ps, 223 s: PASS
    flat_timing: func fast clk skew, 28802 registers, arrival 305.8 to 347.8 ps, mean 326.0 ps, spread 42.0 ps (limit 100): PASS

Hand-off on this layout: the cache's power ratio 3.292 (``make
power-ratio-cache``), IR maps of the top (``make ir-maps-top
IR_RUN=top-40``), the sum over the levels at most 1.469% on VDD and 1.246%
on VSS (``make ir-combined``), the top's timing excerpts and the layout
picture. The run bit's early-start window is 350.8 ps at SS and 222.1 ps at
FF (``make mbist-start-window``).

Not run
-------

``make signoff`` did not run as one call on the final commit, for the reason
above. ``signoff run --release``, ``make views`` and the bank's hand-off
targets were not run; the bank's maps and excerpts in the repository come
from run bank-32, whose database is the same. The bank's timing views are
still written from constraints with a BUFx4 on the clock port, which the
clock ECO's bank delay allows for rather than removes.
