bank-10: hold buffer room stopped the detailed placer
=====================================================

We reserved room for the hold buffers that the clock-tree step will put on
the SRAM inputs: a 4 um strip beside each SRAM's pin edge, outside the
2 um row halo, as a placement blockage at 50% density (macros.tcl). Global
placement kept those strips at 8 to 20% instead of 13 to 46%, but detailed
placement stopped::

  [WARNING DPL-0004] Placed in rows check failed (511).
  [ERROR DPL-0033] detailed placement checks failed.

All 511 cells named were tap cells. The row halo puts each row's end cap on
the strip's edge, inside the blockage, and the placer's row check fails on
them. place.tcl now removes the partial blockages right after global
placement, when they have done their work (bank-11).
