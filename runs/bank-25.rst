bank-25: global route of the rebuilt bank
=========================================

``make bank-grt`` (4 min 4 s), no overflow::

  M2   186512  102176   54.78%   0 / 0 / 0
  M3   244450  117167   47.93%   0 / 0 / 0
  M4   193876   88273   45.53%   0 / 0 / 0
  M5   192606   39079   20.29%   0 / 0 / 0
  M6    94300   26287   27.88%   0 / 0 / 0

The denser M5 grid took 7% of M5's resources and raised M2 to M4 usage by
2 to 4 points. Repair on the global routes added 147 BUFx2 hold buffers.
Setup at SS is +24.3 ps and hold at FF +15.0 ps, 22,283 cells. With no
overflow and both slacks above zero, detailed routing went ahead.
