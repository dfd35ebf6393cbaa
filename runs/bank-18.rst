bank-18: hold repair with HB4xp67, dummy loads in SLVT
======================================================

================================  ========  ========
figure                            bank-17   bank-18
================================  ========  ========
hold buffers                      2422      1054
cells after repair                22,949    21,581
cell area after repair (um2)      3,429.3   3,360.3
setup WNS at SS (ps)              +59.6     +43.4
hold WNS at FF (ps)               +6.7      +7.9
SLVT cells                        91        91
================================  ========  ========

The HB4xp67 chains are slower at SS too, so setup at SS lost 16 ps more
than with BUFx2 and stayed positive. The 91 SLVT cells were all present
before repair: they are the tree builder's dummy loads (``clkload*``,
INVx8 and CKINVDCx5p33 in SLVT), which it picks as the smallest inverters
of any Vt. cts.tcl now bars SLVT until the tree is built, and
cts_repair.tcl frees it for repair.
