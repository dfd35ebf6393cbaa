top-36: release 1.3, the test access port fixes in a new run of the top
=======================================================================

Run top-36 builds release 1.3 (doc/plan.rst, Release 1.3): the bank as
release 1.1 has it (run bank-33) and the top from the patched copy, with
release 1.2's bank disable and release 1.3's test access port fixes in its
RTL. It ran in a clean clone with an empty build folder.

How it ran
----------

``make signoff`` of commit aaa0679 started at 04:14 and built the bank in
43 minutes beside the top's synthesis. The bank's sign-off and own checks
then ran beside the top's flow and passed::

    SIGNOFF PASS uoc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    POWER RATIO PASS: virus/fetch cell power of u_bank_0 3.038, limit 1.5

The review of the change (doc/design_review.rst, Review of the test access
port fixes) was still running, and its findings stopped the top's flow three
times before its global routing. Each time the RTL patch was mended, the
bench passed on the patched copy, and the top was built again from its
synthesis in the same folder:

===========  ======================================  ====================
commit       RTL of the top                          top's flow stopped
===========  ======================================  ====================
aaa0679      falling-edge updates, copy loaded at    global placement,
             the end of a run                        after 14 min (V1)
6cfa935      run end only while the cache is held    placement, after
                                                     22 min (V2)
9ad14b0      the banks' done masked at a start and   global placement,
             after a reset                           after 25 min (W1)
6d28430      the copy loaded at the edge at which    release layout
             done rises
===========  ======================================  ====================

``make signoff`` itself then ended with exit status 2 after 64 minutes, on
the stopped top flow. The release top is ``make top-synth top-eco
top-bumps`` of commit 6d28430 from 06:00, then ``signoff run
signoff/uoc_top.toml`` beside ``make own-checks-top``, each a call of its
own in the same build folder. Later commits change the bench patch,
documents and records, not the RTL or the flow.

The bank
--------

The bank's sources and flow are release 1.1's, and its figures equal run
bank-32's: setup +21.4 ps, hold +7.4 ps at FF, 3,435.2 um2 of cells, IR
0.36% on VDD, skew 31.4 ps, SLVT 0%, both chains shifting 1,675 flops. Its
final database is not byte for byte release 1.1's (sha1 6fb696a7 against
6ca163a3), so this bank was built again on this machine rather than taken
from an earlier build.

The top
-------

Synthesis of the patched copy gave 10,985 cells. The new registers are
``u_mbist_control.fail[k]$_DFFE_PP_`` (DFFHQNx1, swapped to scan flops on
``clk`` with the rest), and the TAP's ``instruction_q`` and ``mbist_run``
registers are DFFASRHQNx1 clocked through an inverter on ``tck``, as the
``tdo`` register is.

The global routing stage took 1 h 46 min at one thread and ended with no
overflow and this summary of the flow's own timing (implementation mode,
with ``scan_en`` timed from the clock edge)::

    setup_wns_slow_ps -220.2
    setup_tns_slow_ps -20577.4
    hold_wns_fast_ps -49.8
    hold_wns_slow_ps -8.2

The worst setup endpoints are the banks' ``scan_en`` pins (-220 ps), which
the sign-off modes hold by case analysis, and ``dec1_ops`` outputs
(-182 ps). The worst hold at FF is on the crossbar's registers from the
banks' responses (``u_crossbar_0.ops_q[16]``, -49.8 ps), where the
register's clock arrives 444 ps after the port and the bank's output leaves
at 348 ps. The stage's second hold repair ended at +14.9 ps in its own
table while the summary reads -49.8 ps at FF; the cause of that difference
was not traced. Release 1.1's records give no summary of this stage to
compare with, and whether the slew ECO's hold repair after routing clears
these endpoints was not seen.

The run bit's crossing, read on the clock tree with placement parasitics
at SS (design review, V3)::

    tck' at u_tap.mbist_run$_DFFE_NN0P_/CLK        80.5 ps after the tck port
    run bit at u_run_sync.stage_1_q/D            166 ps after the tck port
    clk at u_mbist_control.u_run_sync.stage_1_q  419 ps after the clk port
    max_delay slack of the run bit               998 ps

So a ``clk`` edge up to about 0.25 ns ahead of the falling ``tck`` edge at
the ports takes the new run bit, and the specification now says so.

Detailed routing took 25 min at fourteen threads and ended with no
violation. The repair after routing then ran as in release 1.1 (top flow
195 min from synthesis to bumps)::

    repair_slew: before setup -216.6 ps, hold -34.2 ps, 25 slew, 0 capacitance violators
    repair_slew: 103 cells new, resized or moved (101 new), 203 nets changed, 102 wires removed
    repair_vt: after setup -159.9 ps (SS), hold -0.5 ps (FF), 6.8 ps (SS), 8 slew violators
    repair_vt: 348 cells swapped to SLVT

Release 1.1's repair ended at setup -37.6 ps, hold +14.8 ps and no slew
violator in the same report (run top-34), so this top came out worse.

Sign-off
--------

``signoff run signoff/uoc_top.toml --record`` on this layout::

    FAIL  electrical   13 of 19 items passed
            fail slew/func/SS: 8 pins over; worst _12361_/B1 0.3905 ns (at most 0.32)
            fail capacitance/func/FF: 1 pins over; worst hold25695/Y 23.06 fF (at most 23.04)
    FAIL  slack        57 of 60 items passed
            fail hold/func/FF: -0.000496 ns (at least 0), u_bank_6/rsp_ops[40] to u_crossbar_0.ops_q[40]$_DFF_P_/D
    FAIL  clocks       18 of 24 items passed
            fail port_skew/func/SS/clk: 0.075044 ns (at most 0.05555), u_crossbar_0.ops_q[17]$_DFF_P_/CLK at 0.6039, mean 0.5289; 95 of 1589 port registers over
    SIGNOFF FAIL uoc_top (not signed off): 26 passed; failed: slack, clocks, electrical

Setup is +15.4 ps, and bench, coverage, mutants, equivalence, crossings
(9 of 9), gate-level simulation, LVS, DRC, IR and the levels all pass.
The own checks: four-state reset, scan shift through every chain, Vt mix
(SLVT 2.02%) pass; flat timing fails with a clk skew of 133.6 ps at SS and
101.3 ps at FF across the levels (limit 100 ps), setup -3.4 ps into bank 3
and hold -4.4 ps at FF out of bank 6.

Every miss but the slew points at one cause: the crossbar's registers get
their clock up to 75 ps after the mean of the top's port registers, which
the clock tree script's balancing did not correct on this netlist. Release
1.1's netlist met the same targets with the same flow, so the tree's
taps are the place to look. This was the release's first routed top and no
repair was tried. Each miss stands in signoff/pending with its figure.

Not run
-------

The hand-off targets (IR maps, timing excerpts, views, pictures) and
``--release`` were not run on this layout, since it is not signed off. The
run bit's crossing figures above come from the clock tree with placement
parasitics, not from the routed top. The bench runs the RTL without delays,
so the earlier start is not simulated.
