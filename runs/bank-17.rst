bank-17: clock tree with SRAM buffers and BUFx2 hold repair
===========================================================

With the SRAMs on their own buffers and a hold margin of 10 ps, the tree
step finished::

  [INFO RSZ-0046] Found 987 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2422 hold buffers.
  [INFO RSZ-0098] No setup violations found

Setup slack at SS went from +70.1 to +59.6 ps and hold at FF from -36.1 to
+6.7 ps. All 2422 buffers were BUFx2. Traced to the pin that each chain
feeds, 1325 were in front of logic on the input paths (most of them the
``fill_ops`` inputs ahead of their muxes), 534 on flop D pins, 463 on scan
inputs and about 100 on the data SRAMs' ``wd_in``. The input paths carry
most of it, as bank-15 found.

A scratch session on the tree before repair tried the platform's HB*xp67
hold buffers, which the platform's dont-use list bars with the other xp
cells: 1175 HB4xp67 did the same work. HB4xp67 has 2.6 times the delay of
BUFx2 (28.6 against 11.0 ps at FF) for 1.4 times its area. cts_repair.tcl
frees them for hold repair alone (bank-18).
