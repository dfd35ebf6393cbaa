top-30: release 1.1, make signoff from a clean clone
=====================================================

We cloned commit 6cc5f38 into an empty folder, linked an empty build folder
and ran ``make signoff``. The bank's flow, its sign-off and own checks and
the top's flow up to global routing ran through. The top's detailed routing
was then ended by the kernel for memory (``Command terminated by signal
9``, peak 22.6 GB), because the slew ECO of run top-29 was routing beside
it, and the target stopped after 2 h 57 min. The same ECO had also shown
DRT-1231 in run top-29, so its fix (commit 80e1537, a change to
flow/uoc_top/repair_slew.tcl alone) was pulled into the clone, and
``make signoff`` was called again. It went on from the saved databases and
ended after 2 h 19 min::

    SIGNOFF PASS uoc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uoc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: top sign-off exit 0 (build/logs/signoff_top.log), top own checks exit 0

Through a mistake of ours a third call was started in the same folder a few
minutes into the second and was stopped after 24 minutes. Before it was
stopped it rewrote the top's synthesis and the bank's final stage (the same
bank database, 6ca163a3, with a GDS whose time stamps differ), and the
bank's sign-off on that GDS could not be told from the earlier one. The
bank's sign-off was therefore run once more on the GDS as it stands, and
passed (29 passed, 10 minutes, run bank-31).

What the target ran
-------------------

- Both sign-offs, above. The top's DRC ran on 235 of the die's 1,173 windows
  of 10 um, the command's sample for a die of this size, and the bank's on
  36 of 96. No further ``--seed`` draw was run on this layout.
- The bank's own checks: scan shift through both chains of 1,675, SLVT
  0.00%, skew in the bank, power ratio 3.038 and the floorplan check.
- The top's own checks: the four-state reset simulation, scan shift through
  all 16 chains (1,798 to 1,800), SLVT 2.08%, flat timing in func, shift and
  bist at SS and FF, and the floorplan check (all 3,506 checks passed).

The slew ECO met DRT-1231 on the same pin as in run top-29, and routed again
after removing 41 wires. The Vt repair swapped 307 cells to SLVT.

Results
-------

=====================================  ==============  ==============
figure                                 top-20          top-30
=====================================  ==============  ==============
setup slack, SS, sign-off              +14.9 ps        +19.3 ps
hold slack, FF, sign-off               +11.2 ps        +3.8 ps
flat setup SS / hold FF                +7.9 / +6.5 ps  +12.3 / +5.9 ps
skew across the levels, SS / FF        62.6 / 58.1 ps  39.7 / 47.8 ps
cells routed, SLVT                     24,036, 1.71%   23,977, 2.08%
cell area                              3,721.2 um2     3,714.3 um2
power, virus workload, TT              271.8 mW        271.8 mW
IR drop, VDD / VSS                     1.403 / 1.400%  1.403 / 1.400%
worst IR node                          bank 4 / 0      bank 4 / 0
die-edge strips, VDD / VSS             not read        0.70 / 0.88%
global route overflow                  0               0
routing markers after detailed route   0               0
=====================================  ==============  ==============

Top-20's IR figures were read after the ring supply stage on the routed
database; top-19, without it, read 1.60% and 1.77% in the south strip.

Static IR
---------

The drop at each bank's joined supply node, in %::

    bank   0      1      2      3      4      5      6      7
    VDD    1.375  1.206  1.344  1.242  1.403  1.250  1.388  1.256
    VSS    1.400  1.246  1.119  1.225  1.381  1.212  1.125  1.217

The top's own cells read at most 1.25% on VDD and 1.16% on VSS, and the
die-edge strips 0.70% and 0.88%. The aim of 1.3% a rail is therefore missed
at the bank nodes alone, by up to 0.1%. The worst are banks 4 and 0 at the
die's west end: the bump array is centred, so its outer bumps stand 31 um
inside the die's west and east edges, and the SRAM columns of those banks
draw their current along the mesh beyond them. On VDD banks 2 and 6 come
close (1.34% and 1.39%); we did not analyse why the east end differs from
the west. The mesh is already at the deck's limit (2 um straps, a third of
each layer a net), and this attempt, the grid joined at the floorplan, did
not move the bank nodes (1.403% and 1.400%, as in run top-20).
This is the first of the attempts that the aim allows.

DRC markers of the stock classes
--------------------------------

The sign-off's DRC judges no rule that stock blocks break too; it counted
116,645 such markers in 19 rules on the sampled windows. By rule:

=================  ======  =================  =====
rule               count   rule               count
=================  ======  =================  =====
V4.M5.AUX.2        42,263  M5.S.5             1,117
V2.M3.AUX.2        25,450  V1.S.4             913
V5.M6.AUX.2        20,247  V6.M7.AUX.2        315
V7.M8.AUX.2        10,223  M1.S.6             253
M4.S.5             6,847   LIG.LISD.S.7       216
M1.S.2             4,354   V0.S.1             128
LIG.S.4-5          3,963   GATE.S.1           110
M4.S.3             70      GATE.ACTIVE.S.4    64
M4.S.4             56      LIG.SDT.S.8        55
M1.S.4-5           1
=================  ======  =================  =====

V7.M8.AUX.2 marks every V7 cut narrower than the M8 strap over it, so each
single-cut stack to a 2 um strap adds two. The counts by rule of run top-20
were not kept, so no rule's growth against it can be given; the die-edge
stacks (2,473, two V7 cuts each) account for at most 4,946 of this rule's
markers in the whole die, of which the sample holds about a fifth.

Hand-off and release runs
-------------------------

After the target, ``make handoff RUN=top-30`` (the part of ``make all``
after ``make signoff``) ran on this build and ended with exit status 0 in
37 minutes: power ratios, IR maps, the levels' IR added up, timing excerpts
and the hand-off views. The IR maps in doc/images, the excerpts in
runs/reports and the layout pictures come from it::

    POWER RATIO PASS: virus/fetch cell power of u_bank_0 3.038, limit 1.5
    POWER RATIO PASS: virus/fetch cell power of uoc_top with its eight banks 3.332, limit 1.5
    u_bank_4  VDD      2.52     9.82    12.34   1.762   2.203  PASS
    u_bank_0  VSS      1.90     9.80    11.70   1.671   2.089  PASS
    ir_combined: PASS

The whole cache draws 134.3 mW of cell power on the virus workload against
40.3 mW on the sustained fetch workload. ``make all`` was not called as one
target, since the sign-off part of it is the target above.

The release bars ran on the same build, each into a folder of its own::

    signoff run signoff/uoc_bank.toml --release   SIGNOFF PASS uoc_bank: 29 passed
    signoff run signoff/uoc_top.toml --release    SIGNOFF PASS uoc_top: 30 passed

The bank's release run took 27 minutes at three jobs and the top's 29 at
ten, beside the hand-off.

What was not run
----------------

- A single uninterrupted ``make signoff``: the target ran in two calls, as
  above.
- A further DRC draw of this layout with ``--seed``.
- The flow with its global routing stage at one thread, which followed this
  release, has not been carried through a whole build.
- The flat hold margin at FF (+5.9 ps, a scan path from bank 7's
  ``mbist_fail`` register to ``u_store_port.snoop_addr_q[8]``) was not given
  a repair margin of its own, and the top's own hold at FF (+3.8 ps) is the
  least margin of this layout. Neither is a miss, but both are below the
  flow's hold margin of 15 ps.
