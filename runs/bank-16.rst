bank-16: SRAM clock buffers by insert_buffer
============================================

Each SRAM was to get a clock buffer of its own by ``insert_buffer``. In a
scratch session that worked, but in the flow the tree step has estimated
parasitics before the POST_CTS hook, and the command stopped::

  [WARNING RSZ-0069] -net argument is ignored if there is only one load pin.
  [ERROR EST-0104] inconsistent parasitics state

cts_repair.tcl now creates the buffer and its net with odb, and the
detailed placement at the end of the hook legalises it.

Where the buffer stands and what feeds it were settled in scratch sessions
on the same tree (placement estimates, mean arrival of the flops at SS
229.7 ps):

===========================================  ===================
SRAM clock                                   offset from the mean
===========================================  ===================
on the nearest leaf (bank-15)                +17 to +55 ps
BUFx4 at the pin, fed beside the leaf         +42 to +54 ps
BUFx12 beside the leaf buffer, same feed      +19 to +40 ps
BUFx12 at the pin, fed one level higher       -17 to -13 ps
===========================================  ===================

The SRAM clock pin is 25 fF, so a weak buffer or a long wire behind it is
slow. The last arrangement is in the flow: the buffer sits beside the pin
and its input comes from the net that feeds the nearest leaf's parent
buffer, so the long wire is on a strong tree net.
