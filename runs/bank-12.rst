bank-12: placed bank with the committed constraints
===================================================

``make bank-floorplan`` now copies constraints/uoc_bank_common.sdc over the
copy that synthesis left in the results and reloads the netlist, so the
floorplan and every later stage read the committed constraints. With
scan_en timed at the clock edge in the flow, setup repair found nothing to
do, and the worst path is the same in the flow and in func mode.

=========================================  ========  ========
figure                                     bank-11   bank-12
=========================================  ========  ========
setup endpoints below zero before repair   31        0
setup WNS, flow constraints (ps)           +1.3      +78.5
setup WNS, func at SS (ps)                 +75.6     +78.5
setup WNS, func, trial route (ps)          +77.2     +78.4
worst register path, func (ps)             +169.8    +167.0
hold WNS at FF, ideal clocks (ps)          -7.1      -7.4
SLVT cells                                 2         0
cells after repair                         20,068    19,950
cell area after repair (um2)               3,079.3   3,064.9
trial global route overflow                0         0
=========================================  ========  ========

The worst path is the output ``mbist_done`` (flop, inverter, port buffer,
219.6 ps against 298 ps). The worst register path is the one the plan
fixes to a single cycle: a tag SRAM's read (239.8 ps to ``rd_out`` with the
10% derate), the way compare and the data SRAM's ``addr_in``, 859.0 ps
against 1,026.0 ps. On the trial route's parasitics the worst register path
(+129.6 ps) ends at a valid bit instead. Hold misses
(7.4 ps at FF, ideal clocks) are all on ``wd_in`` of the data SRAMs and
wait for the clock tree's hold repair. The strips beside the SRAM pin edges
are 8 to 17% full.

The trial global route is a scratch session, not a flow step: fastroute.tcl's
settings, M2 to M6, with the M6 bands blocked. Its usage was 50.6% on M2,
44.1% on M3, 41.7% on M4, 18.8% on M5 and 24.3% on M6. Not run: clock tree,
detailed routing, DRC and IR.
