bank-19: clock tree of the first route
======================================

The tree builder now runs with SLVT barred, and repair gets it back.

=====================================  ===========  ============
figure                                 before tree  after repair
=====================================  ===========  ============
setup WNS at SS, func budgets (ps)     +69.5        +44.4
hold WNS at SS (ps)                    -39.3        +22.0
hold WNS at FF (ps)                    -36.2        +7.9
hold buffers                                        1051
cells                                  20,527       21,578
cell area (um2)                        3,264.9      3,372.1
SLVT cells                             0            0
=====================================  ===========  ============

scripts/clock_skew.tcl on the saved database (placement estimates, clock
wires on M5, func mode):

=======  ==========  ======  ==========  =============  ==========
corner   mean (ps)   spread  port regs   SRAMs to mean  pin slew
=======  ==========  ======  ==========  =============  ==========
SS       229.7       28.4    24.6        -17 to -13     45.8
TT       174.0       24.9    22.5        -14 to -9      41.1
FF       142.7       23.6    21.2        -12 to -7      39.3
=======  ==========  ======  ==========  =============  ==========

All spreads and pin slews are in ps. The script passed at the limit of 80 ps and, as
a test of the script, failed at a limit of 10 ps with "clock_skew: FAIL" at
every corner and exit status 1 from ``make bank-skew``.
