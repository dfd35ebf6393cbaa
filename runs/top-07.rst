top-07: scan enable buffered by the flow
========================================

The trial route of top-06 listed scan_en as one net of 1,992 loads::

    [WARNING GRT-0281] Net scan_en has a large fanout of 1992 terminals.

The func constraints hold scan_en at 0, so port buffering skipped it and
repair_design saw a constant. It would have failed the slew and capacitance
limits at sign-off. The flow's SDC (the common file with no mode set) now
applies the functional case analysis to test_mode only and leaves scan_en
free with the static controls' budget (30% of the period), so the enable
tree is built and sized. This run also picked up the RTL of 05:44 (crossbar
with response_live, new tracker and lookup port).

==================================  ================  ================
figure                              top-06            top-07
==================================  ================  ================
setup WNS at SS, flow SDC (ps)      +109.9            +4.3
setup WNS at SS, func (ps)          +109.9            +142.2
setup WNS at SS, shift / bist (ps)  not read          +951.9 / +142.2
TNS at SS, every mode (ns)          0                 0
hold WNS at FF, func / shift (ps)   -0.1 / -          -0.4 / -0.2
cells / cell area (um2)             15,294 / 2,101.4  15,204 / 2,091.7
SLVT cells                          0                 4
==================================  ================  ================

The flow's worst paths are now the scan enable's, to u_bank_0/scan_en and
u_bank_4/scan_en at the far west end (+4.3 ps). They are timed only in the
flow, since every sign-off mode holds scan_en by case analysis.
