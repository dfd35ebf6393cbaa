top-29: a second build of commit 6cc5f38, stage by stage
========================================================

This run builds the top of commit 6cc5f38 (the die-edge supply at the
floorplan, address randomization off, a digest after each step of the
global routing stage) by its make targets in the working build folder,
beside the release run top-30 in a clean clone of the same commit. Its
purpose is the comparison: the databases of the two builds, stage by stage.
Its global routing stage ran twice side by side from the same clock tree
database, once in the base results and once in a flow variant of its own.

Floorplan to clock tree
-----------------------

The bank of both builds and every database of the top up to the clock tree
are byte-identical::

    6ca163a333e6d1468a7d0c29b45c03850871e595  uoc_bank 6_final.odb, both builds
    2_1_floorplan, 2_floorplan, 3_1 to 3_5, 3_place, 4_1_cts, 4_cts: one digest each

The floorplan stage joined the die-edge strips' supply lines to the mesh::

    [INFO FLW-0857] south strip VDD line at y 1.424 um: 824 stacks to the M8 strap at y 2.909 um.
    [INFO FLW-0853] Edge strap of VSS on M8 from y 0.261 to 1.682 um, 11 cut rows, 83 arrays to M9.
    [INFO FLW-0857] south strip VSS line at y 1.808 um: 825 stacks to the M8 strap at y 1.475 um.
    [INFO FLW-0857] north strip VDD line at y 222.096 um: 824 stacks to the M8 strap at y 219.535 um.
    [INFO FLW-0855] north strip VSS line at y 222.48 um lies under an M8 strap of its net.
    [INFO FLW-0850] Die-edge supply stacks: 2473, 635 port pins on M7 kept clear.
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

and the floorplan check passed (``check_top_floorplan: all 3506 checks
passed``).

Global routing stage
--------------------

All three runs of the stage (the two of this run and the one of top-30)
wrote the same digest after pin access and after the first global route,
which ended with no overflow on any layer. From the first repair_design on,
each wrote other digests::

    step                  top-29 base   top-29 variant   top-30
    pin_access            ec3a08ef      ec3a08ef         ec3a08ef
    first_route           e288f621      e288f621         e288f621
    first_repair_design   68c6b043      521842dd         420a4aca

Yet the three logs are the same line for line (file names aside), as are
the stage's summaries (setup -42.7 ps and hold +8.4 ps at FF on the global
routes, 5,034 buffers in the first repair_design), the route guides
(85ec5017), and the DEF and Verilog written from the three databases. What
differs is the numbering of 136 pin access points: the same points, at the
same places, with other object numbers. repair_design routes the nets it
changes again as it goes, and the pin access of that incremental routing
runs on the stage's four threads and numbers the points it adds in the
order in which its threads finish. The content of the stage repeats, and
its bytes do not.

Run top-21 and the release check of run top-28 had seen the stage part in
content, with other buffer counts and slacks. With address randomization
off, three builds agree in content, which is consistent with an ordering by
object address in the repair, though two builds of the old flow had also
once agreed (runs top-19 and top-27).

Global routing stage at one thread
----------------------------------

Two more runs of the stage, at one thread in flow variants of their own and
from the same clock tree database, gave the same digest after every step and
the same database::

    0585c8e122a5123fff8241ebadfba5c215ba29a1  one_a/5_1_grt.odb
    0585c8e122a5123fff8241ebadfba5c215ba29a1  one_b/5_1_grt.odb

Their route guides and summaries equal those of the four-thread runs. They
ran beside the other builds, so their time (2 h 8 min against 1 h 34 min
for the four-thread pair) tells only that the stage is slower at one thread.

Detailed routing and the slew ECO
---------------------------------

Detailed routing ended with no marker. The slew ECO then stopped in its
detailed routing, on a pin of a cell that it had not touched::

    [ERROR DRT-1231] Pin u_crossbar_0.ops_q\[27\]$_DFF_P_/SE does not have access point

The ECO's route now removes the wires of every net on such a cell and on the
cells touching it and routes again (commit 80e1537)::

    repair_slew: u_crossbar_0.ops_q\[27\]$_DFF_P_/SE has no access point; 41 wires removed around it, route 1 runs again

The first try of that ECO was stopped by the kernel for memory, with the
release build's detailed routing beside it, and so was that routing (run
top-30). The ECO ran again at six threads once the release build's routing
had ended. Its route then ended with no marker.

Final stage
-----------

Against the release build (run top-30) at the final stage::

    6_final.def   0c0ece7c  both builds
    6_final.v     8cc87a00  both builds
    6_final.spef  the same but for its *DATE line
    6_final.odb   a7ee3278 (top-30), 81a01377 (top-29)

So the two builds give the same layout, netlist and parasitics, and their
databases differ in the numbering of pin access points, as at global
routing. This run did not go through sign-off, since its layout is the
release build's.
