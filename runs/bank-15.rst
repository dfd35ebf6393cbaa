bank-15: first clock tree, hold repair out of buffers
=====================================================

``make bank-cts`` ran the tree builder on the placed bank of bank-14 with
the clock wires estimated on M5, the SRAM clock pins taken off the net
before the tree and hung on the nearest register-tree leaf after it, the
committed constraints read again with the tree built, and hold repair at
both corners with a 20 ps margin. Hold repair stopped::

  [INFO RSZ-0046] Found 2549 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 4324 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

Before repair the worst hold slack was -49.5 ps at SS and -48.4 ps at FF,
on the request inputs and the data SRAMs' ``wd_in``. Two causes showed in
the paths:

* The builder gives the 36 clock gates a tree of their own and the flops
  another, and both start at the clock port. An input's minimum delay of 0
  counts from the register nearest the mean arrival, and its capture flop
  shares no clock path with that register, so the 5% derate on both sides
  (about 23 ps at SS) stays in every input's hold check. The flow cannot
  remove this: the port budget is the specification's.
* The two tag SRAMs of each column hung on one leaf, 21 and 32 um away. Its
  load rose to 69 fF and its slew to 50 ps, so the port registers on that
  leaf were clocked 57 ps after the mean, and the SRAMs 41 to 55 ps after it.

The SRAMs now get a buffer of their own, and the hold margin is 10 ps
(bank-16, bank-17).
