top-02: floorplan and power grid dry run
========================================

Before the bank's abstract existed we ran the top's floorplan on a trial
LEF made from the planned bank outline, with the bank's M6 strap pattern
(0.288 um straps, VDD and VSS alternating every 3.072 um) and its reserved
M6 bands. The trial LEF lived only in the build area and is not kept.

Three things came out of it.

* With the core equal to the die, the bottom VSS followpin sat on the die
  edge and pdngen removed its vias::

    [WARNING PDN-0195] Removing 13434 via(s) between M1 and M2 for VSS
    [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (483.624um, 0.009um), layer: M1.

  The core now stops one row short of the bottom and top edges and four
  sites short of the sides.

* pdngen joins only shapes that cross. The banks' M6 straps and the top's M8
  straps both run east to west, so a macro grid with ``{M6 M8}`` made no vias
  at all. With ``{M6 M9}`` it made stacks to M9 but removed the top's M8 over
  every bank, and with M8 straps of its own in the macro grid it produced
  nothing (PDN-0232). We keep pdngen for the mesh and join each bank strap to
  the M8 strap above it with single-cut V6 and V7 stacks written by
  ``bank_supply.tcl``: two cuts on one M7 track, every 24th M7 track. That
  leaves M8 and M9 continuous over the whole die and takes one M7 track in 24
  from the routes over the banks.

* The M8 straps can only lie on the banks' straps of the same net in both
  rows if the spine height plus twice the first VDD strap's height is a
  whole strap period (6.144 um). The first such height from 24 um up is
  26.592 um, which also keeps the mirrored row's M6 tracks on the top's grid.

==============================  ============  =======================
figure                          before        after
==============================  ============  =======================
spine height                    24.0 um       26.592 um
bank straps joined (trial LEF)  none          all, 6,816 stacks a net
check_power_grid VDD and VSS    96 pins open  connected
M8 over the banks               removed       continuous
==============================  ============  =======================

Not checked here: DRC of the stacks and the mesh (the deck runs at sign-off),
and timing, since the trial LEF had no Liberty.
