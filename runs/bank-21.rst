bank-21: detailed route with two stuck markers
==============================================

Detailed routing took 52 minutes. It fell from 11,803 markers to 4 after
the fourth iteration, and the last two stayed through all 64::

  [INFO DRT-0199]   Number of violations = 2.
  Viol/Layer          M4
  Metal Spacing        2

Both are between the lowest pin (``rd_out[0]``) of an upper data SRAM and
the M4 obstruction of the data SRAM below it, at 44.352 to 44.400 um in
both columns::

  srcs: inst:g_data\[0\].u_data_sram.u_macro net:g_data\[1\].u_data_sram.rd\[0\]
  bbox = (16.6960, 44.3520) - (16.7200, 44.4000) on Layer M4

macros.tcl stacked the data SRAMs edge to edge. Their pins sit 0.048 um
above the bottom edge, and the SRAM obstruction counts as wide metal, for
which M4 needs 0.072 um, so no access to that pin can be clean. The fix is
in the floorplan: stacked SRAMs now keep 0.072 um between their edges
(bank-23). The tag SRAMs had 0.032 um between them and showed no marker.

Everything else routed: 217,296 um of wire and 313,689 vias.
