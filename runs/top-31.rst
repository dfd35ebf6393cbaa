top-31: the bank's supply pins at the top's IR analysis
=======================================================

Run top-30 met every target but the aim of 1.3% of static drop a rail at the
top: the bank supply nodes read 1.21% to 1.40% on VDD and 1.12% to 1.40% on
VSS, worst at banks 4 and 0. That was the first attempt at the aim, with the
die-edge supply joined at the floorplan. This run is the second. It analysed
run top-30's routed layout again, and the build that carries its fix through
the flow is run top-32.

Cause
-----

The top's IR solver models a block by its supply pin shapes. It joins each
shape at its centre and ties every such node to one instance node through a
1 mOhm link, where it draws the block's whole current. The bank's abstract
wrote each M6 supply strap as one 117.45 um shape (12 on VDD, 13 on VSS),
with short stubs at the bank's west edge on M6, M2 and M1. About 40 mA a bank
therefore entered the top's grid at the middles of its straps and at its
west edge. Near each middle the current came down a few single-cut V6 and V7
stacks (8.2 ohm a cut) and ran along the 0.288 um strap (about 1.3 ohm/um).

We took the drop apart on run top-30's routed layout. Sign-off's own IR
script (build/signoff/uoc_top/ir/VDD.tcl) was copied and run by hand in
OpenROAD, each time with some layers' resistance set near zero (1 mOhm a
square, 10 mOhm a cut):

=====================================  ======================  =============
layers made ideal                      bank nodes, VDD         worst, VDD
=====================================  ======================  =============
none (as signed off)                   1.206 to 1.403%         1.403%
M8, V8 and M9                          0.713 to 0.718%         0.75%
V6, M7 and V7                          0.611 to 0.823%         1.14%
M1 to M6 and V1 to V5                  0.286 to 0.323%         0.32%
=====================================  ======================  =============

The mesh accounts for about half of the bank nodes' drop, and the path from
M8 down to the middle of each bank strap for most of the rest. In the bank
itself the current leaves each M6 strap at its 44 crossings with the M5
straps of its net, 2.688 um apart.

Fix
---

flow/uoc_bank/abstract.tcl writes each M6 supply strap as abutting pin
segments, one for each M5 strap of its net, with the bounds halfway between
crossings (528 segments on VDD, 572 on VSS). The union of the shapes is the
same strap, so the top's LEF view blocks the same area. The top's bank supply
step (flow/uoc_top/bank_supply.tcl) joins the segments of each strap again
before it places its stacks, and laid the same 15,000 stacks as before
(``FLW-0831``). The bump feed points (flow/uoc_top/bumps.toml) did not change.

The split abstract was tried on run top-30's layout before any build: its
final DEF was read with the split LEF into a new database, and sign-off's IR
script ran on it unchanged but for the database's path. The same procedure
with the abstract as signed off gave back the signed-off figures (1.403% on
VDD, with the same eight bank nodes). With the split abstract:

=============================  ===============  ===============
figure, top-30's layout        abstract whole   abstract split
=============================  ===============  ===============
bank nodes, VDD                1.206 to 1.403%  0.290 to 0.372%
bank nodes, VSS                1.119 to 1.400%  0.272 to 0.338%
worst node, VDD                1.403%, bank 4   1.137%, top cells
worst node, VSS                1.400%, bank 0   0.961%, top cells
=============================  ===============  ===============

The solver still ties all of a bank's segments in one node, whose drop is a
mean over them. scripts/ir_combined.py therefore takes the larger of that
node's drop and the top's worst drop anywhere as a bank's top part. We read
no drop at single segments.

What was not run
----------------

- The layer-by-layer breakdown was run on VDD alone.
- No drop was read at single pin segments, since the solver reports one node
  a bank.
- The figures above rest on run top-30's layout read with another abstract.
  The build with the split abstract and its sign-off is run top-32.
