Integration notes
=================

Each core of the server processor carries one ``uoc_top``, a hard macro of
509.760 x 223.904 um in ASAP7 that holds eight copies of the hardened bank
``uoc_bank``. It runs on one core clock ``clk`` at 900 MHz (1.111 ns) and a
test clock ``tck`` at 25 MHz, and is signed off at SS, 0.63 V, 100 C, with hold
at FF as well. Signals stay on M7 and below inside the macro. Supply comes in
from bumps onto the M9 mesh over the whole outline.

These notes give what chip integration needs beyond the interface
specification, which defines every port and its cycle behaviour. Release
1.3 is the layout of runs bank-35 and top-41, a new run of the top from the
patched copy with the test access port fixes (plan, Release 1.3), which one
``make signoff`` from a clean clone built and passed at both levels with
every own check. Its pins,
outline and floorplan are release 1.1's, and ``make views`` writes its
views. Release 1.2 is release 1.1's layout with the bank disable mask added as an ECO on
the top (run top-35); its pins, outline and placement are release 1.1's,
and ``make handoff-eco`` writes its views to build/views/bank_disable.
Release 1.1 is the layout of runs bank-32 and top-32: one ``make signoff`` from a
clean clone built it and passed at both levels with every own check, and the
figures with the least margin are listed under Known limits. Timing and IR
figures that involve the SRAMs are estimates, because the SRAM views are
abstract and typical only.

Views
-----

``make views`` writes the hand-off views of both levels from their final
databases into ``build/views/uoc_top`` and ``build/views/uoc_bank``. It reads
the bank's final results and the top's results folder that the top's sign-off
configuration names (``top_results``), and never starts the flow: a missing or
empty database stops it with the file's name.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - file
     - content
     - written by
   * - ``uoc_top.gds``
     - layout, with the banks' GDS merged
     - final stage of the flow
   * - ``uoc_top.lef``
     - abstract: outline, signal pins, VDD and VSS on M9, M1 to M9 blocked
       over the whole outline
     - ``write_abstract_lef``, in the slow session
   * - ``uoc_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C
     - ``write_timing_model``, one session per corner
   * - ``uoc_top.v``
     - final netlist, with the banks as ``uoc_bank`` instances and without
       physical-only cells
     - final stage of the flow
   * - ``uoc_top_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics (OpenRCX with the kit's rules)
     - final stage of the flow
   * - ``uoc_top_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - constraints of each mode with every value resolved
     - ``write_sdc``, one session per mode

The bank's folder holds the same set under ``uoc_bank``. Its LEF and Liberty
views come from the script that writes the abstract the top places
(``flow/uoc_bank/abstract.tcl``), so chip integration sees the bank exactly as
the top does. The LEF leaves the reserved M6 bands open. It writes each M6
supply strap of the bank as abutting pin segments, one for each M5 strap of
its net that crosses it, so that an IR analysis which draws a block's current
at the centres of its pin shapes draws it where the bank's grid takes it.

Points to note:

* The Liberty views carry the constraints of the implementation flow, so
  functional and scan paths are timed together, with ``test_mode`` held at 0 at
  the top. The clock ports have no driving cell, because the model would count
  the driver into every clock arc. At the top the data inputs keep the BUFx4
  of the constraints, whose slew sets the scalar setup and hold values. The
  bank's views leave out every input driver, as the top's own buffers drive
  those pins.
* The bank's views give each input pin one setup and one hold value. The
  slow and typical views take them at an input transition of 100 ps, and the
  fast view at an ideal one, which is the pessimistic side for hold. In run
  top-17, 2,745 of the 3,720 bank input pins saw more than 50 ps at SS and 387
  more than 100 ps (worst 239 ps, on ``scan_en``). Above 100 ps the slow view
  is optimistic, and only flat timing shows the difference.
* ASAP7 has one set of extraction rules, so the three SPEF files of a level are
  one extraction. The file is repeated so that every corner has its own name.
* The committed mode files count the port budgets from the register nearest
  the mean clock arrival, which the sign-off command's SDC helper finds in the
  session. The written files name that register (``-reference_pin``), so they
  read in any STA tool. They are written with all three corners loaded, where
  the register is the one nearest the mean at every corner. Sign-off times
  each corner in a session of its own and can choose another register there,
  which moves the budgets by a few picoseconds.

The written files were compared with the committed ones in ``func`` at SS, on
the databases of runs bank-28 and top-14:

============================  ========================  ============
figure                        committed file, SS alone  written file
============================  ========================  ============
bank worst setup slack        +21.45 ps                 +21.56 ps
bank worst hold slack         +33.38 ps                 +33.38 ps
top worst setup slack         -41.36 ps                 -41.36 ps
top setup TNS                 -451.1 ps                 -343.4 ps
============================  ========================  ============

With all three corners loaded, the committed top file gives -41.36 ps and
-343.4 ps as well, so ``write_sdc`` drops nothing.

``make views`` was run on the databases of runs bank-28 and top-14, at
two sessions of one thread at a time, in 10 min 51 s, and again on those of
runs bank-29 and top-19 in 10 min 11 s, beside the top's sign-off. The bank took 6 min
21 s, most of it in the bist session, which traces the MBIST select through
the netlist, and the top 4 min 30 s. On runs bank-29 and top-20 it took
10 min 14 s, beside the top's release run.

The target was also seen to fail. With a mode that has no constraints file
(``VIEWS_MODES="func scan"``) the bank's target reported the failed session
and its log, listed ``uoc_bank_scan.sdc`` as missing and exited with status 2.
With an empty netlist in a copy of the bank's results folder
(``VIEWS_BANK_RESULTS``) it stopped before any session and named the file.

Outline and pins
----------------

The outline is 509.760 x 223.904 um with its origin at the lower left corner.
Two rows of four banks stand on a central spine 57.312 um high, with 9.984 um
channels between them and a 4.992 um ring at the die edge. The pins are placed
by ``flow/uoc_top/pins.tcl``. The spans below are from the database of run
top-14, whose pins are those of top-13.

.. list-table::
   :header-rows: 1
   :widths: 8 30 7 12 18 25

   * - edge
     - ports
     - count
     - layer, pitch
     - span
     - budget (max external delay)
   * - north
     - ``fetch0_*``, ``fetch1_*``, ``redirect_valid``, ``flush_valid``,
       ``flush_id[7:0]``, ``flush_snoop``, ``clk``, ``rst_n``
     - 113
     - M7, 0.192 um
     - x 243.344 to 264.848 um
     - 390 ps on inputs and on ``fetchP_ready`` and ``flush_*``
   * - south
     - ``dec0_*``, ``dec1_*``
     - 522
     - M7, 0.384 um
     - x 154.832 to 354.896 um
     - 440 ps
   * - west
     - ``fill_*``
     - 341
     - M4, 0.096 um
     - y 95.628 to 128.268 um
     - 500 ps on inputs and on ``fill_ready``
   * - east
     - ``store0_*``, ``store1_*``, ``snoop_*``
     - 133
     - M4, 0.096 um
     - y 103.740 to 120.156 um, with the test ports
     - 610 ps
   * - east
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 5
     - M4, 0.096 um
     -
     - 8 ns of ``tck`` on ``tms``, ``tdi`` and ``tdo``
   * - east
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``
     - 34
     - M4, 0.096 um
     -
     - ``scan_*`` 3.0 ns in shift and 111 ps in func and bist;
       ``scan_en`` and ``test_mode`` held constant in every mode

``clk`` sits at x 254.864 um on the north edge, next to ``rst_n``, and ``tck``
at y 107.388 um on the east edge. The functional budgets are the
specification's, and those of the test ports are our own. All of them count
from the mean clock arrival at the port registers, with a minimum of 0 for
hold. Every input is driven by a ``BUFx4_ASAP7_75t_L``, and every output
drives 4 fF. The resets have no budget of their own:

* ``rst_n`` must reach the reset synchronizer within 1.111 ns of the port,
  with no hold check, in func and bist. In shift mode it is a tester input
  with 3.0 ns, like ``scan_in``.
* ``trst_n`` must reach the test access port within 4 ns, with no hold check.

The bank has 734 signal pins, all on M5 on its bottom edge, which faces the
spine, two tracks or more apart. The top keeps 70% of the period on each side
of them (778 ps), and drives them from a BUFx4 against 10 fF of load.

Clocks
------

The port budgets count from the mean arrival at the port registers, so the
chip's clock must reach its own registers at about the mean arrival below,
measured from the macro's clock pin. The table is taken from the sign-off
clocks check of the runs named, and is brought up to date with each routed
build.

======  ========  ======  =================  ======================  =======
clock   level     corner  mean arrival at    port register farthest  run
                          the registers      from the mean
======  ========  ======  =================  ======================  =======
clk     uoc_top   SS      486.1 ps           19.5 ps                 top-20
clk     uoc_top   TT      370.7 ps           18.2 ps                 top-20
clk     uoc_top   FF      304.5 ps           17.7 ps                 top-20
tck     uoc_top   SS      114.5 ps           13.1 ps                 top-20
tck     uoc_top   TT      88.6 ps            8.8 ps                  top-20
tck     uoc_top   FF      74.1 ps            6.6 ps                  top-20
clk     uoc_bank  SS      231.0 ps           18.3 ps                 bank-28
clk     uoc_bank  TT      175.9 ps           16.8 ps                 bank-28
clk     uoc_bank  FF      145.0 ps           16.6 ps                 bank-28
======  ========  ======  =================  ======================  =======

Sign-off allows 55.6 ps of port register offset on ``clk`` (5% of the
period), and the top passes with 19.5 ps at SS (run top-20). Skew is 31.4 ps inside the
bank at SS (limit 80 ps, run bank-28) and 62.6 ps across the levels at SS
(limit 100 ps), 58.1 ps at FF (run top-20, flat timing). Clock pin slew is
at most 25.6 ps at TT (limit 60 ps, run top-20). The bank times are from the
bank's own clock pin, and the bank's arrival inside the top adds the top's
trunk.

The only paths between ``clk`` and ``tck`` are the MBIST run level, launched
at the falling edge of ``tck``, the MBIST done level and the fail bits, each
bounded to 1.111 ns with no hold check. The two clocks may come from unrelated
sources.

Supply
------

========  ======  ======  ===================================================
level     pins    layer   shape
========  ======  ======  ===================================================
uoc_top   VDD,    M9      straps of the mesh across the whole outline, VDD and
          VSS             VSS alternating
uoc_bank  VDD,    M6      horizontal straps between the reserved bands, which
          VSS             the top joins to its M8 mesh
========  ======  ======  ===================================================

Supply enters from a staggered bump array at a 50 um pitch over the whole
outline: 10 columns and 5 rows centred on the die, with the first bump (VDD)
at (29.880, 11.952) um. VDD and VSS alternate as a checkerboard, 25 bumps
each, and every bump has a 16 um pad. A bump lands on every M9 strap of its
net that lies under its pad. The feed points are listed in
``flow/uoc_top/bumps.toml``, from which sign-off's IR analysis feeds the grid.

M8 and M9 are meshes over the whole die and carry power only. Below them the
grid of the top reaches the banks' M6 straps and the followpins of the top's
own rows.

At present the M8 and M9 straps are 2 um wide with VDD and VSS alternating
every 3.072 um, half the period of the banks' M6 supply straps, so that the
M8 straps lie over them. That gives each net eight straps in every bump pitch
and about a third of each layer. The banks' straps are joined to M8 by V6 and
V7 stacks, so M7 carries vias only, and the spine, channels and ring carry M5
straps, with M6 straps in the spine as well. The ring at the die edge has an
M6 line of each net along its rows over the whole die width. Each line that
no M8 strap of its net covers is joined, at the floorplan, to the nearest M8
strap of its net in the ring by V6 and V7 stacks on every eighth M7 track,
kept two tracks clear of every port pin. The south ring also holds an M8 VSS
strap 1.42 um wide, from y = 0.261 to 1.682 um, joined to every M9 VSS strap.

The specification allows 3% of static drop at 1.25 times the power of the
virus workload, shared out as 1.6% at the top and 0.8% in the bank at the
measured power. The virus workload draws 261.6 mW at TT (run top-13), about
374 mA at 0.70 V, or 15 mA a bump. The bank reads 0.359% on VDD and 0.271% on
VSS (run bank-32) and the top 1.137% on VDD and 0.961% on VSS (run top-32,
271.8 mW with the banks).

Layers
------

========  ====================  ==========================  ==================
level     signal layers         supply layers               routes over it
========  ====================  ==========================  ==================
uoc_bank  M2 to M6 (M1 in the   M1 and M2 followpins, M5    the top, in the
          cells)                and M6 straps               reserved M6 bands
uoc_top   M2 to M7              M1 and M2 followpins, M5,   none
                                M6, M8 and M9
========  ====================  ==========================  ==================

One third of the M6 tracks over each bank are reserved for the top's routes.
They form 26 horizontal bands of 16 tracks every 48 tracks (3.072 um), starting
at the bank's pin edge, which hold 34.0% of the bank's M6 tracks. The bands
carry no bank shapes and stay open in the bank's LEF with one spacing of
margin on each side, and a 0.2 um strip of M5 along the pin edge is open as
well. The top's LEF blocks M1 to M9 over its whole outline, so the chip routes
nothing over the macro and reaches it only at its edge pins and at the M9
supply straps.

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer on ``clk``, which must run during the release. Let *e1* and *e2*
be the first two rising edges of ``clk`` after ``rst_n`` rises.

==================================  ==========================================
time                                outputs
==================================  ==========================================
``rst_n`` low, up to *e2*           ``fetch0_ready``, ``fetch1_ready``,
                                    ``fill_ready``, ``dec0_valid``,
                                    ``dec1_valid`` and ``flush_valid`` low;
                                    they fall as soon as ``rst_n`` falls.
                                    Stores and snoops are ignored.
first cycle after *e2*              ``flush_valid`` and ``flush_snoop`` high
                                    for one cycle; ready outputs still low.
                                    Stores and snoops are compared.
second cycle after *e2*             ready outputs high; a lookup accepted
                                    now is answered normally
==================================  ==========================================

The flush after reset covers every unretired operation, because a flush may
have been lost in the reset. A core reset clears every valid bit, pseudo-LRU
bit and filter entry, sets the configuration to its reset values (cache
enabled, no way disabled) and aborts an MBIST run. It leaves the test access
port running.

``trst_n`` resets the test access port alone and leaves the cache running. It
is released through its own two-flop synchronizer on ``tck``, so the port
stays in Test-Logic-Reset for the first two rising edges of ``tck`` after
``trst_n`` rises and follows ``tms`` from the third. The instruction returns
to IDCODE and the MBIST run bit to 0. ``test_mode`` high passes ``rst_n``
around its synchronizer and is for scan test only.

Scan test
---------

================================  ============================================
item                              value
================================  ============================================
chains                            16, from ``scan_in[k]`` to ``scan_out[k]``
chain 2b+c                        bank b's chain c (1,675 flops), then a
                                  segment of top flops
chain length                      1,798 to 1,800 flops (run top-13)
shift mode                        ``scan_en`` = 1, ``test_mode`` = 1, ``clk``
                                  at 10 ns; ``scan_en`` opens every clock gate
polarity                          every scan flop shifts through its QN, so a
                                  chain of odd length inverts
flops off the chains              the reset synchronizers, which need an
                                  asynchronous reset that no ASAP7 scan flop
                                  has, and the TAP's ``tck`` registers, which
                                  set the test up
================================  ============================================

The chain lengths change with every rebuild of the top, since each top
segment is stitched in placement order. ``scripts/scan_shift.sh`` traces and
simulates every chain of the final netlist and prints its length and parity.

Test access port and MBIST
--------------------------

The test access port follows the IEEE 1149.1 state machine. ``tdo`` changes
on the falling edge of ``tck`` and is 0 outside Shift-IR and Shift-DR. The
instruction register has four bits, captures 0001 and shifts least
significant bit first. The instruction and the MBIST run bit are loaded at
the falling edge of ``tck`` in Update-IR and Update-DR, so a tester may stop
``tck`` low in either state.

============  =====  ======  =================================================
instruction   code   length  data register
============  =====  ======  =================================================
IDCODE        0001   32      0x10E5C001, read only; the instruction after reset
MBIST_CTRL    0100   1       the MBIST run bit, loaded in Update-DR; captures
                             the current run bit
MBIST_STATUS  0101   9       bit 0: done; bits 8:1: fail of banks 0 to 7,
                             forced to 0 while done is low
BYPASS        1111   1       captures 0; every other code selects it too
============  =====  ======  =================================================

An MBIST run goes as follows:

1. Load MBIST_CTRL and shift in a 0, then a 1, each followed by Update-DR. The
   clk side starts a run only on a rising run bit that it has seen low since
   the end of the last core reset.
2. From the cycle after the start the ready outputs are low, stores and snoops
   are ignored and outstanding lookups get no response. Each bank runs March
   C- on its four data SRAMs and then on its four tag SRAMs.
3. The run ends 1,608 ``clk`` cycles after its start (about 1.8 us at 900 MHz,
   45 periods of ``tck``). The cache is cleared, ``flush_valid`` with
   ``flush_snoop`` is high for one cycle and the ready outputs rise in the
   cycle after it.
4. Load MBIST_STATUS and read it until done is 1. A fail bit set then marks
   its bank faulty. Done reaches the register through a two-flop synchronizer
   on ``tck``. A core reset or a new start clears done but leaves the fail
   bits that the register reads as the last run left them, so a read that
   sees done 1 always carries that run's fail bits.

Bank disable
------------

From release 1.2 the configuration packet carries a bank disable mask in
ops[15:8], and release 1.1's fill sources must drive those bits to 0. A
core reset enables every bank again, so the fill source sends the mask
after each reset before its first fill, and in every later packet. A fill
to a disabled bank still takes a bank grant and is then dropped, so it
holds the fill buffer's head while lookups want that bank. Only fill
bandwidth is lost, and the fill source need not send such fills.

Known limits
------------

No item is on the pending list. These figures carry the least margin
or rest on estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - item
     - figure
     - run
   * - IR drop, top
     - 1.110% on VDD and 0.975% on VSS against 1.6%, worst on the top's own
       cells; estimates, because the SRAM views are abstract
     - top-41
   * - IR drop, levels added
     - at most 1.469% VDD and 1.246% VSS against 2.4%: the bank's own worst
       drop added to the top's worst node, which is larger than every bank
       supply node. Estimates on the sign-off command's one-node model of
       each bank
     - top-41 and bank-35
   * - setup at SS, top
     - +19.2 ps, from ``u_store_port.store0_addr_q[11]`` to
       ``u_fill_port.ready_q``; flat timing +11.0 ps
     - top-41
   * - hold at FF, top
     - +0.8 ps, on the scan path ``u_crossbar_1.ops_q[185]`` to
       ``u_crossbar_1.ops_q[180]``; flat timing +0.8 ps
     - top-41
