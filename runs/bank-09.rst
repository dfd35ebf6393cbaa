bank-09: row margin at the top edge
===================================

CORE_AREA now ends at 78.03 um (288 rows), which leaves 0.274 um at the
top edge against 0.27 um at the pin edge. The trial global route gave no
GRT-0041 warning and no overflow.

=========================================  ========  ========
figure                                     bank-08   bank-09
=========================================  ========  ========
core rows                                  289       288
starting utilization                       52.2%     52.4%
setup WNS, flow constraints (ps)           +9.0      +0.0
setup WNS, func at SS (ps)                 +94.8     +70.4
hold WNS at FF, ideal clocks (ps)          -12.9     -5.8
SLVT cells                                 38        29
GRT-0041 warnings                          113       0
trial global route overflow                0         0
=========================================  ========  ========

With the trial route's parasitics the flow's worst paths were scan_en to
the SE pins (-54.9 ps), while func mode kept +70.9 ps. scan_en is held in
func and bist and runs at 10 ns in shift, so the flow's full-rate budget on
it only sizes the SE tree for nothing. bank-10 times scan_en at the clock
edge in the flow.
