bank-26: detailed route and final stage
=======================================

``make bank-route`` took 50 min 49 s, 48 min 37 s of it in the router,
which converged in eight iterations::

  12574, 3030, 2438, 111, 7, 3, 3, 0

The spaced SRAMs removed both markers of bank-21. Fill placed 30,982
filler and decap cells. ``make bank-final`` (2 min 51 s) wrote
6_final.odb and its DEF before extraction, then the SPEF and the GDS.

=====================================  ========  ========
figure                                 bank-21   bank-26
=====================================  ========  ========
router markers at the end              2         0
wire length (um)                       217,296   222,860
vias                                   313,689   321,346
setup WNS, final report (ps)                     +21.6
hold WNS, final report (ps)                      +7.9
cells (no fill or taps)                          22,283
cell area, no fill or taps (um2)                 3,435.2
flow's IR estimate, VDD                1.75%     0.85%
=====================================  ========  ========

The final report reads one SPEF for both corners. The flow's IR estimate
uses its own activity at SS and is not sign-off's figure.

scripts/clock_skew.tcl on 6_final.odb with 6_final.spef (``make
bank-skew``), func mode:

=======  =========  ======  =========  =============  ========
corner   mean (ps)  spread  port regs  SRAMs to mean  pin slew
=======  =========  ======  =========  =============  ========
SS       231.0      31.4    20.9       -28 to -15     53.6
TT       175.9      28.8    19.3       -23 to -12     49.6
FF       145.0      28.0    19.0       -21 to -10     48.2
=======  =========  ======  =========  =============  ========

All in ps. ``make bank-skew SKEW_LIMIT=10`` failed at every corner, and
make exited with status 2.

``make bank-abstract`` wrote the LEF, with 26 M6 bands open, and the slow,
typical and fast Liberty views, one corner a session, from the routed
database and its SPEF. The clock to ``mbist_done`` is 372, 277 and 222 ps
in the three views.
