bank-27: whole sign-off of the routed bank
==========================================

``signoff run signoff/uoc_bank.toml -j 8 --out build/signoff/uoc_bank.full``
on the database of bank-26 took 11 min 27 s and ended::

  SIGNOFF FAIL uoc_bank (not signed off): 19 passed; failed: mutants, gatesim,
  equiv, rtl, structure, crossings, routing, ir; open: record

Six of the eight failures are pending rows under which nothing fails any
more (gatesim, equiv, rtl, structure, crossings, and routing ``rules/*``). Two
are real:

* ir drop/VDD: 1.0127% (7.09 mV) at g_tag[0], against 0.8%. VSS passed.
  Each SRAM still counts its kit Liberty view's 2.43 mW of internal power
  on top of the specification's figure, as bank-22 found (power 47.9 mW,
  37.4 mW of it in the SRAMs).
* mutants: 25 of 30 caught (83.3%, at least 85% needed), a matter of the
  bench.

The drc check finished after 573 s of the 687 s run, alongside the others,
on 36 of the die's 96 windows, and was not most of the run time.

============================  ===========  =================
figure                        flow         sign-off
============================  ===========  =================
setup WNS at SS (ps)          +21.6        +21.4
hold WNS at FF (ps)           +7.9         +7.4
hold WNS at SS (ps)                        +33.4
clock arrival, SS (ps)        231.0        231.0
clock skew (ps)               31.4         31.4
port skew to the mean (ps)    18.0 (SS)    18.3
clock-pin slew at TT (ps)     49.6         49.6
router markers                0            0
cells (no fill or taps)       22,283       22,283
cell area (um2)               3,435.2      3,435.2
utilization                                56.8%
SLVT                          0            0.00% (vt-mix-bank)
============================  ===========  =================

The flow column takes slack from the final report and the clock figures
from scripts/clock_skew.tcl.

A second run with a scratch copy of the configuration whose [[macro]]
entries name the power views of ``make bank-sram-power`` (``--only
power,ir,slack,corners``, 5 min 49 s) gave 28.4 mW, 18.0 mW of it in the
SRAMs, and a drop of 0.36% (2.51 mV) on VDD and 0.27% on VSS. Its only
failures were the two pending ir rows. Slack was unchanged.
