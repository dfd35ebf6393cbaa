bank-20: global route of the first clock tree
=============================================

``make bank-grt`` routed M2 to M6 with the reserved M6 bands as
obstructions and no overflow::

  M2   186668   95574   51.20%   0 / 0 / 0
  M3   256048  117389   45.85%   0 / 0 / 0
  M4   198889   84523   42.50%   0 / 0 / 0
  M5   207903   41401   19.91%   0 / 0 / 0
  M6    94300   24448   25.93%   0 / 0 / 0
  Total 943808 363335   38.50%   0 / 0 / 0

On the global routes' parasitics the flow's repair added 2 slew buffers and
131 BUFx2 hold buffers, all on paths that were positive but under the
10 ps margin. Setup at SS is +35.9 ps and hold at FF +10.0 ps, 21,711 cells.
With no overflow and timing met, detailed routing went ahead (bank-21).
