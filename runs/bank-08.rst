bank-08: placement of the 16-entry bank
=======================================

The bank was floorplanned at 117.456 x 78.304 um with the core from 0.27 um
to the die's top edge, placed and repaired.

* Setup repair at both corners::

    [INFO RSZ-0094] Found 878 endpoints with setup violations.
    [INFO RSZ-0051] Resized 56 instances: 14 up, 0 up match, 0 down, 42 VT

  leaving +9.0 ps on the flow's constraints and 38 SLVT cells of 19,919.
* Func mode at SS: +94.8 ps on ``mbist_done``. The worst register path
  (+136.5 ps) starts at a tag SRAM's clock (239.8 ps to ``rd_out``), runs
  through the way compare and ends at a pseudo-LRU flop.
* Hold at FF before the clock tree: -12.9 ps on ``wd_in`` of the data SRAMs.

A trial global route of the placed bank (fastroute.tcl's layer settings,
M2 to M6, the M6 bands blocked) found no overflow at 37% usage, but
warned 113 times::

  [WARNING GRT-0041] Net VDD has wires/vias outside die area.

The core's last row ended at 78.3 um, so its rail (to 78.309 um) and the
M5 straps over it (to 78.323 um) crossed the die's top edge at 78.304 um.
bank-09 keeps a row height clear at the top as well.
