top-41: release 1.3 in one call of make signoff
================================================

Run top-41 is release 1.3's layout. One call of ``make signoff`` of commit
0674c84 built both levels from a clean clone with an empty build folder on
another machine than run top-40's, signed both off and ran every own check. It
started at 23:43 and ended at 04:54 with exit status 0, 5 h 11 min in all.

How it ran
----------

The bank's flow ran beside the top's synthesis and ended at 00:30.
The bank's sign-off and own checks ran beside the top's flow::

    SIGNOFF PASS uoc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run bank-34's, and so release 1.1's (setup +21.4 ps, hold +7.4 ps at FF,
3,435.2 um2 of cells), and the record check passed against them. Its final
database (sha1 6fb696a7) is not byte for byte run bank-34's (6ca163a3) but
is run bank-33's, which was also built on a machine of its own.

The top's global routing took 2 h 5 min at one thread and gave the same flow
summary as run top-36::

    setup_wns_slow_ps -220.2
    setup_tns_slow_ps -20577.4
    hold_wns_fast_ps -49.8
    hold_wns_slow_ps -8.2

Detailed routing took 29 min 45 s at 14 threads (22.9 GB peak) and left no
violation. The repair after routing made the same changes as in run top-40::

    repair_clock: 1 detoured clock nets re-driven
    repair_clock: 4 delay buffers ahead of the bank taps
    repair_slew: 18 cells new, resized or moved (16 new), 34 nets changed, 18 wires removed
    repair_vt: after setup -137.1 ps (SS), hold 0.8 ps (FF), 7.0 ps (SS), 0 slew violators
    repair_vt: 173 cells swapped to SLVT

The final netlist is run top-40's byte for byte (6_final.v sha1 035d9067).
The databases are not (5_1_grt.odb 04c26e80 against 03f55c7e, 5_route.odb
b8348324 against dc4e2dfa, 6_final.odb 08b94072 against fa9b3af0), so the
maps, excerpts and picture in the repository were made again from this run.

Sign-off
--------

The top's sign-off (25 minutes at 11 jobs, beside its own checks)::

    SIGNOFF PASS uoc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    setup/func/SS pass 0.019208 ns (at least 0), u_store_port.store0_addr_q[11]$_DFF_P_/QN to u_fill_port.ready_q$_SDFF_PN0_/D
    hold/func/FF pass 0.000776 ns (at least 0), u_crossbar_1.ops_q[185]$_DFF_P_/QN to u_crossbar_1.ops_q[180]$_DFF_P_/SI
    port_skew/func/SS/clk pass 0.029653 ns (at most 0.05555), u_crossbar_0.ops_q[106]$_DFF_P_/CLK at 0.5544, mean 0.5247; 0 of 1589 port registers over
    slew/func/SS pass 0 pins over; worst _09355_/B2 0.3128 ns (at most 0.32)
    drop/VDD pass 1.1096 % (at most 1.6), 7.77 mV at clkbuf_leaf_22_clknet_clk_group_tap_2 (255.528, 150.12)
    drop/VSS pass 0.97514 % (at most 1.6), 6.83 mV at clkload87 (8.37, 97.47)

The record check ran this time and passed, so the run's main figures lie
within 2% of run top-40's in runs/signoff.csv. The DRC deck ran on 235 of
the die's 1,173 windows, as the command draws them.

.. list-table::
   :header-rows: 1

   * - figure
     - top-40
     - top-41
   * - setup at SS
     - +19.205 ps
     - +19.208 ps
   * - hold at FF
     - +0.782 ps
     - +0.776 ps
   * - hold at SS (excerpt)
     - +23.4 ps
     - +23.3 ps
   * - setup at FF (excerpt)
     - +268.9 ps
     - +268.1 ps
   * - clk port skew at SS
     - 29.66 ps
     - 29.65 ps
   * - IR drop VDD, VSS
     - 1.1096%, 0.97514%
     - 1.1096%, 0.97514%

Own checks
----------

Every own check of both levels passed inside the target: the bank's scan
shift, Vt mix, skew (31.4 ps at SS), power ratio and floorplan check, and
the top's four-state reset simulation, scan shift through all 16 chains
(28,800 scan flops), SLVT 1.31%, floorplan check (3,506 checks) and flat
timing in func, shift and bist at SS and FF::

    POWER RATIO PASS: virus/fetch cell power of u_bank_0 3.038, limit 1.5
    flat_timing: func slow setup WNS +11.0 ps, TNS 0.0 ps, 205 s: PASS
    flat_timing: func slow clk skew, 28802 registers, arrival 495.3 to 554.4 ps, mean 514.4 ps, spread 59.0 ps (limit 100): PASS
    flat_timing: func fast hold WNS +0.8 ps, TNS 0.0 ps, 200 s: PASS
    flat_timing: func fast clk skew, 28802 registers, arrival 305.8 to 347.8 ps, mean 326.0 ps, spread 42.0 ps (limit 100): PASS

Hand-off
--------

After the call, on the same build: the top's IR maps (``make ir-maps-top
IR_RUN=top-41``, the same worst nodes as sign-off's, 7.77 mV and 6.83 mV),
the levels' drop added up (``make ir-combined``), the top's timing excerpts
(``make timing-excerpts-top RUN=top-41``), the layout picture (``make
top-image``) and the whole cache's power ratio (``make power-ratio-cache``,
132.8 mW of cell power on the virus workload against 40.3 mW on the
sustained fetch workload)::

    u_bank_6  VDD      2.52     2.56     7.77    10.28   1.469   1.836  PASS
    u_bank_0  VSS      1.90     2.28     6.83     8.72   1.246   1.558  PASS
    ir_combined: PASS
    POWER RATIO PASS: virus/fetch cell power of uoc_top with its eight banks 3.292, limit 1.5

The release bars, each in a folder of its own, the bank's beside the top's
global routing and the top's after the call (29 minutes at eight jobs,
beside the hand-off targets)::

    signoff run signoff/uoc_bank.toml --release   SIGNOFF PASS uoc_bank: 29 passed
    signoff run signoff/uoc_top.toml --release    SIGNOFF PASS uoc_top: 30 passed

Not run
-------

- ``make views`` on this layout.
- The bank's hand-off targets: its IR maps and timing excerpts in the
  repository come from run bank-32, whose figures are the same.
- ``make mbist-start-window``: the interface specification's window is run
  top-40's.
