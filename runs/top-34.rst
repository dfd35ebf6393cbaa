top-34: hold margin of the slew ECO (trial)
===========================================

Release 1.1 repairs hold before routing with the flow's 15 ps margin
(HOLD_SLACK_MARGIN, at the clock tree and twice in the global routing
stage), on the top's own paths and, through the bank's fast view, on the
paths that leave or enter a bank. Detailed routing then takes about 10 ps of
that margin, and the slew ECO on the routed database repaired hold to 0 ps
only. In run top-32 the sign-off read +4.1 ps at FF on the top's own paths
(``fetch1_addr[0]`` to ``u_lookup_1.skid_q[0]``) and flat timing +5.9 ps on
the scan path from bank 7's ``mbist_fail`` register to
``u_store_port.snoop_addr_q[8]``, which the top's view of the bank reads at
+10.1 ps.

This trial ran the slew ECO with a hold margin of 15 ps on run top-33's
routed database, which is byte-identical to top-32's, into a flow variant
of its own (``eco15``). The flow now names the margin TOP_ECO_HOLD_MARGIN_PS
and keeps it at 0, the value of release 1.1. The trial was built from commit
18cd173 with the margin written as 15 in the script. ``make top-eco
TOP_ECO=eco15s TOP_ECO_HOLD_MARGIN_PS=15`` from commit 1586a4f, on top-32's
routed database, gave the same final database, DEF, Verilog and SDC, byte
for byte, and the same SPEF and GDS but for their dates
(scripts/compare_builds.py on folders that name the variant ``eco``, PASS
on all 20 results), so the trial is
rebuilt from the committed setting and repeats. The ECO's lines::

    [INFO RSZ-0046] Found 57 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 57 hold buffers.
    repair_slew: 75 cells new, resized or moved (73 new), 147 nets changed, 74 wires removed
    repair_slew: after repair (changed nets on global routes) setup -48.4 ps, hold 15.0 ps, 5 slew, 0 capacitance violators
    repair_vt: after setup -37.6 ps (SS), hold 14.8 ps (FF), 38.0 ps (SS), 0 slew violators
    repair_vt: 303 cells swapped to SLVT

The flow's own timing figures differ from the sign-off's, as in every run
of the ECO. The same DRT-1231 pin access stop as in
runs top-29 to top-33 was met and routed again.

The setting at 0 leaves release 1.1's layout as it was: ``make top-eco``
from commit 1586a4f, on top-32's routed database in a variant folder of its
own, gave the same final database, DEF, Verilog and SDC, byte for byte, and
the same SPEF and GDS but for their dates (scripts/compare_builds.py, PASS
on all 20 results).

Checks run
----------

The sign-off command ran on the trial's final database with the items that
the ECO can change, into folders of its own, and flat timing ran in all
six sessions::

    PASS  placement    4 of 4 items passed, 22 s
    PASS  lvs          7 of 7 items passed, 352 s
    PASS  routing      6 of 6 items passed, 496 s
    PASS  parasitics   3 of 3 items passed, 138 s
    PASS  electrical   19 of 19 items passed, 138 s
    PASS  corners      14 of 14 items passed, 138 s
    PASS  slack        60 of 60 items passed, 138 s
    PASS  clocks       24 of 24 items passed, 416 s
    figures: period_ns=1.111 setup_slack_ns=0.020209 hold_slack_ns=0.011083

The first call had named the timing items too, and they stopped with an
error because the power copies of the SRAM Liberty files were not yet in
that build folder (``make bank-sram-power`` writes them); they passed in a
second call once it had run.

==================================  ================  ================
figure                              top-32            top-34
==================================  ================  ================
setup slack, SS, sign-off           +20.0 ps          +20.2 ps
hold slack, FF, sign-off            +4.1 ps           +11.1 ps
worst hold path, FF, sign-off       fetch1_addr[0]    fetch1_addr[2]
flat setup, SS                      +12.3 ps          +12.3 ps
flat hold, FF                       +5.9 ps           +6.5 ps
flat hold out of the banks, FF      +5.9 ps           +23.6 ps
flat hold into the banks, FF        +39.0 ps          +38.9 ps
skew across the levels, SS / FF     39.7 / 48.1 ps    39.6 / 48.3 ps
cells, SLVT                         23,977, 2.06%     24,034, 2.06%
cell area                           3,714.3 um2       3,720.1 um2
ECO router's end-of-round markers   347 (175 shorts)  510 (296 shorts)
==================================  ================  ================

With the margin, every path that leaves a bank has at least 23.6 ps at FF.
The flat worst hold, +6.5 ps, is then inside the banks, on the scan path
from ``mbist_start_q`` to ``u_fill.data_ops[238]`` of banks 0 to 5, which
the bank's own sign-off reads at +7.4 ps (run bank-32). It was +6.5 ps in
run top-32 too, behind the boundary path.

What was not run
----------------

- DRC, IR and the rest of the sign-off, the release run and the other own
  checks, on this database.
- The ECO router's report grew to 510 markers, which are those of its first
  call, stopped by DRT-1231 at that count (runs/top-33.rst). The sign-off's
  routing check and LVS pass, as for run top-32.

Release 1.1 stays at a margin of 0, because a change of the ECO makes a
new layout, which needs a whole build from a clean checkout, its repeat and
the release runs before it can be released.
