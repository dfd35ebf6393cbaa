bank-24: clock tree with the larger margins
===========================================

=====================================  ===========  =============
figure                                 before tree  after repair
=====================================  ===========  =============
setup WNS at SS (ps)                   +90.6        +26.8
hold WNS at SS (ps)                    -49.7        +34.9
hold WNS at FF (ps)                    -43.7        +10.6
hold buffers                                        1570
cells                                  20,567       22,136
cell area (um2)                        3,264.4      3,424.5
SLVT cells                             0            0
=====================================  ===========  =============

Repair ran in 1 min 35 s::

  [INFO RSZ-0046] Found 1333 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1570 hold buffers.
  [INFO RSZ-0094] Found 1 endpoints with setup violations.
  [INFO RSZ-0059] Removed 1 buffers.

The 5 ps of extra hold margin cost 519 more hold buffers than bank-19
(1,051). Setup repair then met its 20 ps margin on the one endpoint below
it by removing a buffer, which left hold at FF at +10.6 ps, under the
margin but positive.
