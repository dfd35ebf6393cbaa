bank-23: floorplan again with spaced SRAMs and a denser M5 grid
===============================================================

``make bank-floorplan bank-place bank-placed`` (6 min 4 s) rebuilt the bank
from synthesis with the two changes of bank-21 and bank-22, and with the
margins of bank-22 for the later stages:

* stacked SRAMs keep 0.072 um between their edges, so the upper data SRAMs
  now stand at 44.544 um (was 44.352) and the upper tag SRAMs at 11.568 um
  (was 11.520);
* an M5 strap pair every 56 tracks (2.688 um) instead of every 112;
* a hold margin of 15 ps and a setup margin of 20 ps.

The pins still fit at two tracks, 734 on the bottom edge. Both scan chains
have 1,675 flops, and check_floorplan passed on the placed database.

=========================================  ========  ========
figure                                     bank-14   bank-23
=========================================  ========  ========
setup WNS, flow constraints (ps)           +78.5     +119.7
hold WNS at FF, ideal clocks (ps)          -7.4      -8.4
cells after repair                         19,950    19,997
SLVT cells                                 0         0
=========================================  ========  ========

The 41 ps of extra setup slack comes from a different global placement;
the worst path is still the output ``mbist_done``.
