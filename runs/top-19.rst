top-19: the top in the first clean make signoff
===============================================

This is the top's part of the first clean ``make signoff`` (runs/bank-29.rst
has the bank's part), in a fresh clone with an empty build folder on a
machine with 15 cores at 2.0 GHz. Synthesis ran beside the bank's flow and
gave its netlist (10,854 cells) in about half a minute. The target then stopped for want of a make rule
for the top's final database. With that rule added (commit 9e3bc0f, which
changes nothing else that the top reads), ``make top-eco top-bumps`` was
started by hand in the same build folder while the bank's sign-off ran
beside it. The flow's files are those of commit 066f289 onwards, so the
repair after routing includes the slew ECO (flow/uoc_top/repair_slew.tcl).

Unlike run top-18, which started from run top-17's tree, this run builds
the top from its own synthesis with the bank views of bank-29, which take
their pin values at 100 ps of input transition.

Floorplan to clock tree
-----------------------

From the floorplan to the tree took 22 minutes at four threads: global
placement 7 min, placement repair and detailed placement 2 min, the tree
and its repair 4 min. After the tree, the flow's own report read::

    setup_wns_slow_ps 5.5
    hold_wns_fast_ps 11.4
    hold_wns_slow_ps 27.3

with 646 hold buffers, and 67% of the core's sites taken (76,127 um2 with
the banks).

Global routing
--------------

The stage (flow/uoc_top/global_route.tcl, four threads) took 2 h 9 min,
against 76 minutes for the same stage in run top-18 on the former machine.
Most of it went to the two repair_design calls: on the first routes it
found 623 slew misses and 4,169 wires over 100 um and inserted 4,989
buffers in 4,218 nets, and on the final routes 82 slew misses and 466 long
wires, with 535 buffers in 477 nets. Each incremental route then took
10,617 to 11,547 nets again. Every route ended with no overflow::

    Total          7449198       1659237           22.27%             0 /  0 /  0

and the stage's report, with 24,022 cells::

    setup_wns_slow_ps -56.0
    setup_tns_slow_ps -1112.1
    hold_wns_fast_ps 10.7
    hold_wns_slow_ps 36.2

The worst paths run from ``u_lookup_1.head_valid`` into bank 7's
``req_tag`` pins, through x1 gates (NOR2x1, NAND2x1, 102 to 144 ps each);
run top-18 read -74.1 ps at the same point and met setup once routed,
extracted and Vt-repaired. Hold repair left endpoints within its 15 ps
margin (RSZ-0064, worst 13.8 ps, on the scan input of u_fill_port.skid_q[1]), none below zero.

The long-wire buffers are most of the stage's time. The placement repair
has no wire limit, so they are first found on global routes. A probe (a
scratch script, not kept) loaded this run's placed database (3_place.odb),
estimated placement parasitics, and ran the same repair_design call with
the 100 um limit and the same margins: 38 s, 3,876 long wires and 263 slew
misses found, 4,604 buffers in 3,925 nets, 101 cells resized, and setup at
SS +10.5 ps with ideal clocks afterwards. The same call on global-route
parasitics took over an hour of the stage. Moving the wire limit into
the placement repair is therefore the first step towards a shorter
``make signoff``; it changes the top from the placement on and has not been
made.

Detailed routing and the final stage
------------------------------------

The session that ran global routing ended during detailed routing, which
stopped with it. In the next session ``make top-eco top-bumps`` was started
again in the same build folder and went on from the global-route database.
Detailed routing (twelve threads) took 67 minutes and ended clean in its
fifth round::

    [INFO DRT-0199]   Number of violations = 12813.
    [INFO DRT-0199]   Number of violations = 2536.
    [INFO DRT-0199]   Number of violations = 1781.
    [INFO DRT-0199]   Number of violations = 107.
    [INFO DRT-0199]   Number of violations = 0.

The final stage's report (5 min) read -89.9 ps of setup at SS and 35 pins
over the 0.32 ns slew limit. The worst path runs from the reset
synchronizer's second stage through the crossbar's output gating (the data
are forced to 0 behind the valid bit) to ``dec1_ops[137]``. Its OR2x2 drives
four loads at 154 ps of slew, the BUFx5 after it 40 loads at 150 ps, and a
NOR2x1 then drives a port buffer at 241 ps.

First slew ECO
--------------

The slew ECO found 14 nets, inserted 4 buffers and routed 8 nets again,
with no marker after four rounds of detailed routing. The slew count after
the new extraction went from 35 pins to 14, but the two worst pins did not
move::

    repair_slew: before setup -89.9 ps, hold 11.0 ps, 35 slew, 0 capacitance violators
    repair_slew: 4 cells new, resized or moved (4 new), 8 nets changed, 4 wires removed
    _11276_/B1                            320.00  749.43 -429.43 (VIOLATED)

The net of those two pins (``net25022``) has 88 um between its driver, a
BUFx24 in the spine at x = 305 um, and its two AO22 loads at x = 217 um.
The routed wire is 325 um long (127 um of it on M3, 94 um on M5) and climbs
to M7 over the north banks, which gives 63 fF of wire. repair_design rebuffers
a net along its Steiner tree, which here is short, so it sized the driver
and left the detour in place. The Vt repair then took setup to +2.8 ps at SS
with 227 cells swapped to SLVT, and it swapped 10 slew drivers, which
left 10 pins over the limit.

Whole sign-off of the first ECO
-------------------------------

``signoff run signoff/uoc_top.toml -j 8`` on this layout (44 minutes up to
the mutants, then DRC) passed every check but one::

    OPEN  electrical   10 of 19 items passed, 396 s
    PASS  slack        60 of 60 items passed, 397 s
    PASS  routing      6 of 6 items passed, 883 s
    PASS  lvs          7 of 7 items passed, 975 s
    PASS  ir           2 of 2 items passed, 1178 s

The electrical items that failed are slew at the same 10 pins in each mode
and corner, worst 0.747 ns at SS. Two more checks failed::

    FAIL  levels       0 of 1 items passed, 0 s
            fail uoc_bank: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       19 of 22 items passed, 0 s
            fail power_mw: 44.219, recorded as 268.71 (within 5.37)

The bank's sign-off had passed at 13:01, but its GDS was written again at
13:05. The own checks of the bank depended on the make target of the
bank's final stage, which runs the stage and the GDS writer whenever it is
named, so ``make signoff-bank`` rewrote the GDS after the bank's sign-off
had judged it. With no bank run on that GDS the top counted none of the
banks' power (44.2 mW against 268.7 mW in run top-18), so this run's IR
figure means nothing. The own checks of the top had the same fault, since
they named the top's ECO target and would have run the whole ECO again
after the top's sign-off. Both now take the final databases as they stand
(commit 51bf29e). The bank's sign-off was run again on the bank's present
GDS, which holds the layout of run bank-29, and gave SIGNOFF PASS again.
The other record misses, cell area (+4.9%) and wire length (+3.0%), are
this run's new layout against run top-18's figures.

The sign-off's worst slacks:

=========  ===============  ===============
mode       setup at SS      hold at FF
=========  ===============  ===============
func       +15.0 ps         +11.2 ps
shift      +429.3 ps        +11.2 ps
bist       +15.0 ps         +11.2 ps
=========  ===============  ===============

Second slew ECO
---------------

The ECO now splits detours before repair_design. Each load pin over the
limit on the extraction goes behind a new BUFx8 halfway between its driver
and the centroid of the net's failing loads (commit 0347445). The stage was
run again from the final database with ``make top-eco TOP_ECO=eco2``, so that
the first ECO's layout stayed in place for its sign-off. It split 20 nets
(one with 18 loads of a crossbar select net), then repair_design and hold
repair ran as before::

    repair_slew: 14 cells new, resized or moved (14 new), 28 nets changed, 14 wires removed
    repair_slew: after repair (changed nets on global routes) setup -89.9 ps, hold 11.0 ps, 5 slew, 0 capacitance violators

Detailed routing over the whole die took four rounds again and ended with
no marker. The final stage's new extraction read no pin over the slew
limit (worst slew slack +10.8 ps) and no capacitance miss. The Vt repair
then swapped 217 cells to SLVT, with setup at SS from -90.0 ps to +3.0 ps
and hold unchanged (+11.2 ps at FF)::

    repair_vt: before setup -90.0 ps (SS), hold 11.2 ps (FF), 37.8 ps (SS), 0 slew violators
    repair_vt: after setup 3.0 ps (SS), hold 11.2 ps (FF), 37.8 ps (SS), 0 slew violators

This layout replaced the first ECO's as the top's final one (the build
folder's ``eco`` variant), where the sign-off reads it.

Whole sign-off of the second ECO
--------------------------------

The top's pending row for slew was removed first, since the sign-off fails
a row under which nothing fails. The run (``signoff run
signoff/uoc_top.toml -j 8 --record``, beside the own checks and a CI trial)
passed slew, capacitance and fanout in every mode and corner, setup and
hold, routing, LVS and the clock checks, and it now counted each bank with
the 28.45 mW of the bank's own run. The static IR check failed on VSS::

    PASS  electrical   19 of 19 items passed, 482 s
    PASS  slack        60 of 60 items passed, 494 s
    FAIL  ir           1 of 2 items passed, 1068 s
            fail drop/VSS: 1.7726 % (at most 1.6), 12.4 mV at wire24883 (215.568, 1.89)

=========  ===============  ===============
mode       setup at SS      hold at FF
=========  ===============  ===============
func       +14.9 ps         +11.2 ps
shift      +429.3 ps        +11.2 ps
bist       +14.9 ps         +11.2 ps
=========  ===============  ===============

The run ended::

    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL uoc_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Static IR is the only failed check, and it now stands in signoff/pending, so
the same layout would read SIGNOFF OPEN. The figures written to
runs/signoff.csv are this layout's (cell area 3,721.2 um2, wire length
946,367 um, 271.8 mW); from now on they are the top's recorded figures.

IR drop
-------

The IR maps (``make ir-maps-top IR_RUN=top-19``, doc/images) put the
hot spot along the south ring under bank 5, between the channels, where the
decoded outputs' port and long-wire buffers sit; VDD reads 1.596% at a
buffer beside it, just inside the limit. The ring is 4.992 um high. The
final DEF has the lowest VDD strap on M8 at y = 3.702 um, inside the ring,
and the lowest VSS strap at y = 6.774 um, over the banks, where the ring's
M5 pairs cannot reach it. The ring's cells therefore reach VSS along their
followpins to the channels. Run top-18 read 1.40% on each rail on the same
grid, also with the banks' power counted; this run has its own placement
from global placement on. An M8 strap of each net inside the south and north
ring needs a new grid and a rebuild of the top, which did not fit the
session. The item stands in signoff/pending with this figure and cause.

Added to each bank's own worst drop (``make ir-combined``), the worst bank
reads 1.76% on VDD and 1.67% on VSS (bank 4) against 2.4%, and the top's own
1.77% on VSS stands beside them.

Own checks
----------

``make own-checks-top`` ran on this layout beside the sign-off:

* scan shift through all 16 chains (1,798 to 1,800 flops) on the routed
  netlists, PASS;
* Vt mix, 411 SLVT cells of 24,036 (1.71%), PASS;
* flat timing in func, shift and bist at SS and FF, PASS: setup +8.0 ps at
  SS (into bank 3's request tag), hold +6.5 ps at FF, and skew across the
  levels 62.6 ps at SS and 58.1 ps at FF against 100 ps.

Placement wire limit, probe
---------------------------

To shorten global routing, a branch (not merged) added the 100 um wire
limit to the placement repair (flow/uoc_top/repair_placed.tcl) and rebuilt
the top from this run's global placement into a scratch build folder, at
three threads beside the detailed routing. The placement repair buffered
the long wires there, and the tree read +15.3 ps of setup. Global routing
still found 1,045 long wires and 163 slew misses on its routes (1,303
buffers, then 360), against 4,169 and 623 in this run. The stage took
101 minutes against 129, and ended at -171.9 ps of setup at SS, on scan_en
paths into the banks that only the flow's constraints time at 1.111 ns, and
-37.4 ps of hold at FF. Placement estimates miss most of the routed length
in the spine, so the change saves little and moves timing the wrong way. It
was dropped.

Runtime
-------

On this machine the top took 22 min from the floorplan to the tree, 2 h 9
min of global routing, 67 min of detailed routing, and 2 h 19 min from the
restart to the end of ``make top-eco top-bumps``, most of it the ECO's
detailed routing over the whole die (four rounds). The top's sign-off took
about an hour.
