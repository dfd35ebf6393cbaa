bank-11: hold buffer room kept by global placement only
=======================================================

=========================================  ========  ========
figure                                     bank-09   bank-11
=========================================  ========  ========
SRAM pin strips, cell density              13-46%    8-19%
setup endpoints below zero before repair   934       31
setup WNS, flow constraints (ps)           +0.0      +1.3
setup WNS, func at SS (ps)                 +70.4     +75.6
hold WNS at FF, ideal clocks (ps)          -5.8      -7.1
SLVT cells                                 29        2
cells after repair                         19,973    20,068
cell area after repair (um2)               3,071.9   3,079.3
trial global route overflow                0         0
=========================================  ========  ========

The trial global route still showed scan_en to SE paths at -34.1 ps under
the flow's constraints, with 778 ps of input delay on scan_en, although the
constraints now time scan_en at the clock edge in the flow. The flow reads
the SDC that synthesis copied into its results, so the edit had not
reached the floorplan. ``make bank-floorplan`` now copies the committed SDC
over that copy and reloads the netlist before the floorplan (bank-12).
