top-08: crossbar reduced by column (trial RTL, not kept)
========================================================

top-06 traced the spine's overflow to the crossbar return. To see whether
the crossbar's structure is the cause, we rebuilt the top from a copy of the
RTL in the build area in which each port's AND-OR first combines the two
banks of one floorplan column (banks b and b+4), then the two columns of each
half, then the halves. The column and half modules were kept as hierarchy so
that synthesis could not rebalance them, and each sat in an inclusive region
of the spine under its column (the halves next to the centre). The copy is
not kept; the RTL is not ours to change.

Nets whose pins straddle a vertical line (global placement for the trial,
detailed placement for top-07):

===========  ==============  ===================================
x (um)       top-07          trial, column-first and placed
===========  ==============  ===================================
30           1,137           608
120          1,264           1,601
185          1,270           1,266
241          2,082           1,601
300          1,780           1,307
420          1,052           1,061
===========  ==============  ===================================

The peak falls by a quarter and spreads along the spine, but the trial
route did not improve::

    top-07:  M4 61953  M6 93108  M7 54652   total 242,301
    trial:   M4 54187  M6 75127  M7 86833   total 257,369

Horizontal overflow on M4 and M6 fell by 13 to 19%, and vertical overflow
on M7 over the banks rose by 60%, where the column gates now feed the
halves across the bank rows. The reduction order helps the spine but does
not make the design routable on its own. A column-first crossbar without
the regions (kept hierarchy only) left the centre at 1,888 nets, so the
order matters only together with placement.

The detailed placement of the trial stopped (DPL-0017) because the column 0
region overlapped the fill port's region; that is a fault of the trial
script, and the numbers above are from global placement.
