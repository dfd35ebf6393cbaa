bank-05: straps on their tracks
===============================

With the offsets fixed, every M5 strap is centred on an M5 track and every
M6 strap on an M6 track in the middle of a gap between two reserved bands.

=====================================  ========  ========
figure                                 bank-04   bank-05
=====================================  ========  ========
setup WNS, flow constraints (ps)       +0.2      +6.2
hold WNS at FF, ideal clocks (ps)      -12.5     -11.5
SLVT cells                             13        19
cells after repair                     16,933    16,916
=====================================  ========  ========

check_floorplan passed on the global placement and on the placed bank.
