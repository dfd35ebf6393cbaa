top-20: ring supply stacks on the routed top
============================================

This run starts from the routed and repaired top of run top-19, in the same
clean build folder, and adds one stage at the end of the repair after
routing (flow/uoc_top/ring_supply.tcl, commit 3131992). Nothing before the
stage was run again. The stage ran on the ECO's database after the Vt
repair, followed by the final stage and the GDS writer, exactly the steps
that ``make top-eco`` now runs after the Vt repair.

Cause
-----

Run top-19 failed static IR on VSS alone::

    fail drop/VSS: 1.7726 % (at most 1.6), 12.4 mV at wire24883 (215.568, 1.89)
    pass drop/VDD: 1.5956 % (at most 1.6), 11.2 mV at wire24630 (225.72, 2.16)

Both worst nodes are followpins in the south ring under bank 5. The final
database showed why. The ring holds two M6 supply lines along its rows, VDD
from y = 1.280 to 1.568 um and VSS from 1.664 to 1.952 um, fed by the ring's
M5 pairs. The M8 pattern follows the banks' M6 straps, so the south ring
holds a single M8 strap, of VDD, from 2.702 to 4.702 um, and the lowest VSS
strap runs from 5.774 to 7.774 um, over the banks. pdngen joins only
crossing shapes, and neither ring line crosses an M8 strap of its own net.
The ring's current therefore ran along the M6 lines and the followpins to
the full-height M5 straps of the nearest channel, up to 58 um away. In the
north ring the VSS line lies under a VSS strap and has its stacks from the
grid, but the VDD line has the same fault.

Fix
---

For each ring M6 line that no M8 strap of its net covers, the stage places
single-cut V6 and V7 stacks, two rows each, from the line to the nearest M8
strap of its net inside the ring. Where the ring has none (VSS in the south
ring), it first adds one in the ring's free M8 band, 1.02 um from the VDD
strap, with a V8 array at each M9 strap of its net. A stack goes on an M7
track only where no routed wire or supply shape on M7 lies on that track or
the tracks beside it within 150 nm, and no V6 or V7 cut within 80 nm of its
cuts, and at most on every eighth track. No signal wire moves::

    [INFO FLW-0846] south ring VDD line at y 1.424 um: 941 stacks to the M8 strap at y 2.909 um.
    [INFO FLW-0843] Ring strap of VSS on M8 from y 0.261 to 1.682 um, 11 cut rows, 83 arrays to M9.
    [INFO FLW-0846] south ring VSS line at y 1.808 um: 946 stacks to the M8 strap at y 1.475 um.
    [INFO FLW-0846] north ring VDD line at y 222.096 um: 971 stacks to the M8 strap at y 219.535 um.
    [INFO FLW-0848] Ring supply stacks: 2858.
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The stage took 6 minutes, the final stage's extraction and report 7, and
the GDS 3. Run again from the same input after a change that only moved
repeated code into a procedure, it wrote a byte-identical database.

Results
-------

A sign-off run of power and IR alone on this layout (``--only power,ir``)
read::

    PASS  ir           2 of 2 items passed, 763 s
    drop/VDD 1.403 % (at most 1.6), 9.82 mV at u_bank_4 (16.745, 23.822)
    drop/VSS 1.4001 % (at most 1.6), 9.8 mV at u_bank_0 (16.929, 199.867)

The worst nodes are now the supply nodes of banks 4 and 0, at the die's west
end, and no longer in the ring. A run of drc, lvs and routing alone passed
all three (DRC in 60 minutes; the deck ran on 235 of the die's 1,173
windows, as it does on every top run).

==========================  ==============  ==============
figure                      top-19          top-20
==========================  ==============  ==============
IR drop, VDD                1.596%          1.403%
IR drop, VSS                1.773%          1.400%
worst IR node               south ring      bank 4 / bank 0
cells                       24,036          24,036
power, virus workload, TT   271.8 mW        271.8 mW
==========================  ==============  ==============

Whole sign-off
--------------

The pending row for IR was removed first, since the sign-off fails a row
under which nothing fails. ``signoff run signoff/uoc_top.toml -j 8
--record`` then passed every check (66 minutes at eight jobs, beside the
bank's release run and the own checks)::

    PASS  electrical   19 of 19 items passed, 561 s
    PASS  slack        60 of 60 items passed, 583 s
    PASS  lvs          7 of 7 items passed, 1119 s
    PASS  ir           2 of 2 items passed, 1223 s
    PASS  routing      6 of 6 items passed, 1317 s
    PASS  drc          3 of 3 items passed, 4190 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS uoc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup and hold are those of run top-19 within 0.1 ps: +14.9 ps at SS in
func and bist (the output path to ``dec1_ops[137]``), +429.3 ps in shift,
and +11.2 ps of hold at FF in every mode. Slew stays under the limit on every
pin (worst 0.308 ns against 0.32 at SS). The run wrote its figures to
runs/signoff.csv. Against run top-19 only the setup slack (14.928 against
14.946 ps) and the power (271.780 against 271.779 mW) moved.

Own checks
----------

``make own-checks-top`` on this layout passed: scan shift through all 16
chains (1,798 to 1,800 flops), Vt mix 411 SLVT cells of 24,036 (1.71%), and
flat timing in func, shift and bist at SS and FF with setup +7.9 ps at SS
(from ``fetch0_addr[13]`` into lookup port 0's skid buffer), hold +6.5 ps at
FF and skew across the levels of 62.6 ps at SS and 58.1 ps at FF.

Hand-off
--------

``make ir-maps-top IR_RUN=top-20`` drew the IR maps in doc/images, and
``make ir-combined IR_RUN='bank-29 and top-20'`` added each bank's own drop to
the top's drop at the bank: at most 1.762% on VDD (bank 4) and 1.671% on VSS
(bank 0) against 2.4%, both estimates. The timing excerpts in runs/reports
and the layout picture are this run's.

What was not run
----------------

The stage was not run inside one uninterrupted ``make signoff``: it ran by
hand, with the commands that ``make top-eco`` runs, on the database that the
earlier steps of that target had left. The DRC deck ran, as on every top
run, on a sample of 235 of the die's 1,173 windows, so not every new stack
was seen by it.

Release runs
------------

With the figures recorded, the release bars were run on both levels in the
same build folder, each into a folder of its own so that the top's
``levels`` check kept the bank's sign-off run. ``signoff run
signoff/uoc_bank.toml --release`` on the layout of run bank-29 and
``signoff run signoff/uoc_top.toml --release`` on this layout, both with the
flow and constraints of commit 3131992, ended::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS uoc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS uoc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank's release run took 38 minutes at four jobs and the top's 68 minutes
at eight.
