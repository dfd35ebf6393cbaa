bank-04: first placement, straps off their tracks
=================================================

``make bank-place bank-placed`` ran global placement (timing and
routability driven, density 0.62), the scan stitch, repair_design, detailed
placement and setup repair at both corners.

* Global placement ended at a weighted congestion of 1.16, with 1.5% of the
  tiles over in its own estimate.
* The stitch made two chains of 1,442 flops.
* Setup repair found 357 endpoints below zero, all of them scan_en to SE
  paths of the flow's constraints, where scan_en is free with 778 ps of
  input delay. It resized 15 cells (14 to SLVT)::

    [INFO RSZ-0094] Found 357 endpoints with setup violations.
    [INFO RSZ-0051] Resized 15 instances: 1 up, 0 up match, 0 down, 14 VT

* In func mode (scan_en at 0) the worst setup slack at SS was +108.9 ps,
  on ``mbist_done``, and +146.3 ps from register to register. Hold at FF
  before the clock tree was -12.5 ps, on the data SRAMs' ``wd_in`` pins,
  as the design review's finding R9 expects.

The LEF abstract showed the M6 straps at 54.000 to 54.288 um, half a strap
below the planned track. pdngen's ``-offset`` is the distance to a strap's
centre line, not to its edge, so every M5 and M6 strap sat 0.06 or 0.144 um
off its track, against the kit's RIGHTWAYONGRIDONLY rule. pdn.tcl now gives
the centre line. See bank-05 for the result.
