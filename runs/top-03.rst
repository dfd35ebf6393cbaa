top-03: placement stalled on the congestion estimate
====================================================

The first run on the bank's abstract (117.456 x 78.304 um, 05:18 views)
built the floorplan cleanly: die 509.760 x 193.184 um, spine 26.592 um,
channels 9.984 um, 15,000 supply stacks, and scripts/check_top_floorplan.tcl
passed all 3,506 checks.

Global placement then spent its time in routability iterations::

    [INFO GPL-0041] Total routing overflow: 2096.0421
    [INFO GPL-0042] Number of overflowed tiles: 141859 (46.95%)
    [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.

The banks cover two thirds of the die and leave only M7 and the reserved
M6 bands there. The placer's estimate spreads each net over its bounding
box, and most of the top's nets (fill and store broadcast, crossbar return)
span several banks, so about half of the tiles read as overflowing wherever
the 1,700 um2 of top cells sit. Inflating cells cannot change that. We
stopped the run after 396 s and turned GPL_ROUTABILITY_DRIVEN off; global
routing is the judge of routability for this die.

=======================================  ==============  ==============
figure                                   top-03          top-04
=======================================  ==============  ==============
routability-driven placement             on              off
global placement time                    over 396 s      130 s
overflow at the end                      (stopped)       0.10
=======================================  ==============  ==============
