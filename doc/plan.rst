Echinus-UOC implementation plan
===============================

Echinus-UOC is the decoded-operation cache of a wide-issue core. Two fetch
lookups a cycle each return a line of four 64-bit operations, so the cache
delivers eight operations a cycle when the lookups fall in different banks. A
page filter watches retired stores and snoops and removes lines whose code has
been written. The server processor carries sixteen copies, one per core.

The design is eight copies of one hardened partition, ``uoc_bank``, under the
top level ``uoc_top``. It is built in ASAP7 with OpenROAD-flow-scripts and our
own Tcl hooks, and closes at 900 MHz (1.111 ns) at SS, 0.63 V, 100 C. The
interface specification gives the ports, registers and cycle behaviour. This
note gives the structure, floorplan, clocking and budgets behind it.

Units
-----

Bank (``uoc_bank``, planned 22,000 cells):

* four tag SRAMs (``fakeram_32x46``, one per way) and four data SRAMs
  (``fakeram7_128x64``, one per operation slot, address {set, way}), each
  behind a wrapper with the MBIST input mux;
* 128 valid flops, a flop copy of each way's 4-bit page index (512 flops) and
  3 bits of tree pseudo-LRU per set;
* the lookup pipeline with a fixed-priority select of the hit way;
* the fill stage, which writes one way per request without reading the set;
* the page-filter segment of ``FILTER_ENTRIES`` entries, compared every cycle
  with two stores and a snoop;
* the sweep engine, one set a cycle over the page-index flops;
* a March C- MBIST engine for the bank's eight SRAMs, and the scan ports.

Top (``uoc_top``, planned 17,000 cells):

* two lookup ports with two-entry buffers and registered ready;
* the bank arbiter and the request multiplexers into each bank;
* the fill port with its two-entry buffer and configuration decoder;
* the store and snoop registers, broadcast to every bank;
* the crossbar, an AND-OR tree per output port over the eight responses;
* the flush sequencer;
* the test access port, the reset synchronizers and the tck-to-clk
  synchronizers.

Pipelines and latency
---------------------

A lookup accepted in cycle *n* is registered at these edges:

=======  ============================  =========================
edge     register                      place
=======  ============================  =========================
n        port buffer                   top, spine centre
n+1      bank request register         bank pin edge
n+2      tag SRAMs take the set        bank
n+3      data SRAMs take {set, way}    bank
n+4      bank response register        bank pin edge
n+5      crossbar output register      top, spine centre
=======  ============================  =========================

The operations are at the outputs in cycle *n*\ +6, against the limit of
seven. The tag read, the way compare and the data SRAM address share cycle
*n*\ +3, as the requirements fix. The request multiplexers and the crossbar
each cross the top in one cycle, from a register at the spine centre to a
register at a bank's pin edge and back.

A store presented in cycle *s* reaches the bank store register at *s*\ +1, the
bank hit register at *s*\ +2, the top hit register at *s*\ +3 and the flush
output register at *s*\ +4, so ``flush_valid`` rises in cycle *s*\ +5 against
the limit of seven.

A request uses the tag SRAMs one cycle after the bank registers it and the data
SRAMs one cycle later. A fill writes its tag in the first of those cycles and
its operations in the second, in the same slots that a lookup would read, so
requests in consecutive cycles never collide and fills to one bank run at one
per cycle.

Filter size
-----------

``FILTER_ENTRIES`` is a package constant, planned at 12 and legal from 8 to
16. The first synthesis of the bank (the flow's Yosys step, LVT at SS, clock
gates and SRAMs as instances) gave:

==============  ======  ==========  ===================
entries         cells   area (um2)  run
==============  ======  ==========  ===================
12              17,155  3,965       bank-synth-fe12
16              20,233  4,440       bank-synth-fe16
==============  ======  ==========  ===================

Size grows with the entries, so 16 comes nearest to the planned 22,000 cells
and we set ``FILTER_ENTRIES`` to 16. Throughput is unchanged. The bank is
still about 8% under the plan at synthesis; buffering, hold buffers and
repair add to it in placement. A page index of 4 bits covers 16 entries.

Floorplan
---------

Bank
~~~~

The bank is a 3:2 rectangle at 52% starting utilization. The plan estimate was
3,350 um2 of cells and 1,717 um2 of SRAM (four 16.72 x 21.6 um and four
6.08 x 11.2 um), a core of about 9,700 um2, or 120.5 x 80.5 um.

The synthesis with 16 filter entries (run bank-07) replaces the estimate. Its
cells take 3,065.1 um2 with every flop counted at the area of its scan twin,
and the SRAMs 1,717.0 um2 by their LEF outlines. At 52% that needs 9,196 um2,
or 117.45 x 78.30 um at 3:2. The outline is 117.456 um (2,447 M5 pitches) by
78.304 um (0.032 um plus 1,223 M6 pitches, so the M6 tracks stay on the grid
in the mirrored row). The core keeps one row clear at the top and bottom
edges, which leaves 288 rows and 52.4% at the start (run bank-12).

The pin edge is the bottom edge of the bank, which faces the spine. The SRAMs
stand in two columns against the left and right edges with their pins facing
the middle (left column MY, right column R0). Each column holds its two tag
SRAMs next to the pin edge and its two data SRAMs beyond them, so the tag read
feeds the way compare and the data address at the shortest distance. The port
registers line the pin edge, and the filter sits in the middle near the pin
edge.

The bank has 734 signal pins, all on the pin edge on M5. The edge holds 2,447
M5 tracks, so two tracks between pins leave 1,223 sites.

One third of the M6 tracks over the bank are reserved for top routes, as
horizontal bands of 16 tracks every 48 (3.072 um). The 26 bands hold 34.0% of
the M6 tracks, carry no bank shapes and stay open in the bank's abstract. The
bank's M6 supply straps, which are its supply pins, lie between them.

Top
~~~

The top places two rows of four banks on a central spine. The north row
stands R0 and the south row MX, so every pin edge faces the spine. Channels
between banks are 9.984 um and the ring at the die edge 4.992 um, whole
multiples of the 0.048 um M5 and 0.064 um M6 and M7 pitches. Every bank origin
is then on the top's M5 grid in x and its M6 grid in y, so every bank pin
lands on the top's tracks. The origins are not on the M7 grid in x (127.44 um
is 1,991.25 M7 pitches), which does not matter, since the bank has no M7.

The spine is set by its routing. The mirrored row keeps its M6 tracks on the
top's grid only when the spine is an odd multiple of 0.032 um, and one M8 mesh
lands on the supply straps of both rows only when the spine plus twice the
first VDD strap's height (5.136 um) is a whole strap period (6.144 um). The
heights that meet both are 6.144k - 10.272 um (26.592, 32.736, 38.880, 45.024,
51.168, 57.312 um and so on), and flow/uoc_top/geometry.tcl takes the first
from 54 um up, 57.312 um. With the measured bank the die is

* width: 2 x 4.992 + 4 x 117.456 + 3 x 9.984 = 509.760 um,
* height: 2 x 4.992 + 2 x 78.304 + 57.312 = 223.904 um,

or about 114,100 um2. The lookup ports, arbiter, crossbar registers and flush
sequencer sit at the spine centre, the fill buffer at the west end, and the
store and snoop registers and the test access port at the east end.

About 2,100 nets cross the spine centre east and west: the response lines of
the eight banks on their way to the crossbar registers (up to 1,040 from each
side), the fill broadcast, store and snoop, and lookup. With the 0.25 layer
adjustment the horizontal layers give about 45 tracks per um of spine (M2
after its followpins, M4 and M6), and the reserved M6 bands over the banks
add about 620 more. That count called the 38.88 um spine clear, and its trial
route still overflowed, because reaching a band takes an M7 detour. So the
height was chosen by trial global routes, not by the count (runs top-09 and
top-11):

===========  ================  ===================================
spine (um)   trial overflow    of which M2, M4 and M6
===========  ================  ===================================
26.592       242,301           184,915
38.880       80,588            56,282
51.168       17,100            3,872
57.312       15,013            838
===========  ================  ===================================

The rest of the overflow at 51.168 and 57.312 um is on M7 over the banks,
in gcells where the global router gives M7 no capacity at all although the
abstract has no M7 shape there. Its cause is the global router's model of a
block: it takes the bank's M6 obstructions as one box, and with them it
also loses M7 over the banks. Without the banks, or with the same M6
rectangles given as routing obstructions of the top and none in the master,
M7 is whole and its overflow gone, while removing the supply stacks changes
nothing (run top-15). The top's global route therefore swaps in a copy of
the abstract without M6 obstructions and carries the rectangles itself
while the router runs (flow/uoc_top/bank_route_model.tcl), and detailed
routing sees the abstract as it is. With that, global routing ends without
overflow (run top-15).

The decoded outputs leave the south edge at 0.384 um, every sixth M7 track,
over about 200 um centred under the crossbar, and north ports at 0.192 um.
North and south ports reach the spine through the channels and over the
banks on M7. Ports sit on the edges that their data flow calls for: fetch,
redirect and flush north, fill west, store, snoop and test east, and decoded
output south.

Layers
~~~~~~

The bank routes signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only.

Clocking
--------

=====  ======  ===========================  =====================================
clock  port    period                       use
=====  ======  ===========================  =====================================
clk    clk     1.111 ns, 10 ns in shift     all cache logic, SRAMs and MBIST
tck    tck     40 ns                        test access port, asynchronous to clk
=====  ======  ===========================  =====================================

Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks. Derates
are 5% early and late on cells and nets, and 10% on the SRAMs, which have a
typical view only. Setup is signed off at SS and hold at SS and FF.

``clk`` enters at the north centre and drops through the centre channel to
the spine, where two trunks start side by side (flow/uoc_top/cts.tcl). The
banks' trunk is one buffer driving a west and an east buffer, each of which
drives the taps of its two bank columns, so every bank tap sees the same wire
and the same three buffers. A bank tap sits on the spine between the clock
pins of its column's two banks, which face each other across it. The top's
registers stand in a few groups along the spine, found by their placement:
the fill port at the west end, the lookup ports, arbiter, crossbar and flush
sequencer at the centre, the MBIST control towards the east and the store
port at the east end. Sinks less than 24 um apart in x form one group, and
each group gets a tap of its own at its centre on the registers' trunk,
which has the same shape as the banks'. The tree builder builds only the
groups' local trees below their taps, and the nets behind the clock gates.
Along both trunks the buffers stand at most 50 um apart. The global router
keeps most trunk nets on M4 and above but not all of them: in run top-16 the
west halves of both trunks ran partly on M2 and M3 and came out 62 ps and
about 100 ps late, which put the skew across the levels at 115 ps. With
repeaters every wire between two trunk buffers is short enough that its layer
moves its delay by a few picoseconds.

The bank's skew report gives its mean register arrival at SS as about 230 ps,
and the top's crossing paths run between the bank's port registers and the
top's registers in both directions. Every tap is therefore delayed to the latest one
(flow/uoc_top/cts_repair.tcl): the latest tap's mean register arrival sets
the target, a bank tap's registers counting the bank's own insertion delay,
and a delay buffer goes ahead of each tap that lies more than half a buffer
before it. A delay buffer also goes ahead of each leaf whose registers come
more than 15 ps ahead of the top's mean, and the taps are balanced once more
after that. A register more than 40 um from its leaf driver first moves to
the nearest leaf of the same clock gate. With the 5% derate on the unshared
clock paths, the crossings absorb only about 57 ps of skew at the 57.312 um
spine, so the target between the bank's port registers and the top's
registers is 50 ps either way, inside the 100 ps limit across the levels.
Skew is held to 80 ps inside a bank.

The bank's figure counts the BUFx4 that drives its clock port in its own
constraints, about 15 ps at SS, and in flat timing its registers see the clock
about 215 ps after the bank's pin. The routed trunk also comes out faster
than its placement estimate. The repair after routing therefore adds a delay
buffer ahead of each bank tap (Repair after routing).

The only crossings between ``clk`` and ``tck`` are the MBIST run level
(tck to clk, launched at the falling edge of ``tck`` in Update-DR) and the
MBIST done level (clk to tck), each through a two-flop synchronizer, and the
fail bits. The fail bits that reach ``tck`` come from a register at the top
that loads at the edge where done rises and that neither a core reset nor a
start changes. They are read only while the synchronized done is high, which
is two ``tck`` periods after they settle at the earliest, so they never change
while ``tck`` can see done high.

Modes
~~~~~

=====  ========  ==============================================================
mode   clk       settings
=====  ========  ==============================================================
func   1.111 ns  scan_en = 0, test_mode = 0
shift  10 ns     scan_en = 1, test_mode = 1
bist   1.111 ns  scan_en = 0, test_mode = 0, MBIST select active at the SRAM muxes
=====  ========  ==============================================================

Port budgets
~~~~~~~~~~~~

In func and bist the external delays count from the mean clock arrival at the
port registers, with a minimum of 0:

=============================  ======
ports                          delay
=============================  ======
fetch, redirect, flush         390 ps
decoded output                 440 ps
fill                           500 ps
store, snoop                   610 ps
=============================  ======

Test
----

Every clk flop becomes a mux-D scan flop (SDFH), swapped by our own script
after the floorplan and stitched in placement order after global placement.
SDFH has only QN, so the chains invert. A bank has two chains of 1,675
flops (``scan_in[1:0]``, ``scan_out[1:0]``). Top chain 2b+c runs through bank
b's chain c and then a segment of top flops. The reset synchronizer flops need
an asynchronous reset that no ASAP7 scan flop has, and the test access port's
tck registers set the test up, so both stay off the chains. No chain ends on a
synchronizer's first stage. ``test_mode`` bypasses the reset synchronizer.

Clock gates wrap ``ICGx2_ASAP7_75t_L`` with SE on ``scan_en``. They gate the
filter entries, the fill and response registers and the MBIST engine.

Power
-----

=====  =================================================================  ===========
level  grid                                                               IR share
=====  =================================================================  ===========
bank   M1 and M2 followpins, M5 straps over the cells and SRAM columns,   0.8% a rail
       M6 straps outside the reserved bands as the bank's pins
top    M1 and M2 in the spine, channels and ring, M5 and M6 in the         1.6% a rail
       spine, rings round the banks, M7 for vias only, M8 and M9 dense
       meshes over the die
=====  =================================================================  ===========

The limit is 3% of static drop at 1.25 times the virus workload's power. Drop
is linear in current, so that is 2.4% at the measured power, shared out as
0.8% in the bank and 1.6% at the top because the drops of the levels add.

At the top, the deck's 1 um spacing for long wires on M8 and M9 caps each net
at about 33% of the layer rather than 40%: 2 um straps, VDD and VSS alternating
every 3.072 um, eight straps a net in each bump pitch. Below the mesh the grid
(flow/uoc_top/pdn.tcl and bank_supply.tcl) has these parts:

* The M8 straps lie over the banks' M6 supply straps and over the spine's own
  M6 straps, and pdngen joins only crossing shapes, so every such pair is
  joined by single-cut V6 and V7 stacks, two rows on every 24th M7 track.
  M7 carries these vias only, and one M7 track in 24, the same over both
  rows of banks and in the spine.
* M5 strap pairs every 5.376 um take the followpins in the spine, the
  channels and the ring up to M6 and M8.
* Each bank has a VDD and VSS ring 1.2 um outside it, M5 on its sides and M6
  along its spine and die edges. The ring gives every channel two strap
  pairs of its own, wherever the 5.376 um pattern falls (the centre channel
  had a single VDD strap in run top-13), and an M6 pair along the spine's
  edges, where the spine's M6 straps stop 2 um short of the banks' pins.
  pdngen keeps the core grid out of the space between a bank and its ring,
  so the spine's M5 pairs stop at the ring's outer edge, about 2.3 um from
  the bank, and rows there would reach the grid only at the channels (31%
  and 37% of drop in run top-15). No rows lie within 2.7 um above or below a
  bank.
* An M5 to M8 stack takes four rows of cuts at most, so its M6 landing stays
  under the deck's 0.64 um height limit for M6 (M6.W.2).
* The bumps feed the M9 straps under their 16 um pads at five points each,
  3 um apart along the strap, since the pad touches the strap over its whole
  length.

The routed top of run top-13 missed this plan: without the M6 to M8 stacks
in the spine, its cells reached the mesh only through the followpins into
the channels (11.1% of drop on VDD and 33.0% on VSS), and the full via
arrays under the M8 straps broke M6.W.2. A supply ECO on that database
(run top-14) brought the drop to 2.67% and 2.09%. The grid above replaces
the ECO from run top-15 on, and with the rows beside the banks left empty it
reads 1.406% on VDD and 1.401% on VSS, worst at a bank's supply node (run
top-16), and 1.40% on each rail in run top-17. Added to the bank's own worst
drop, that is at most 1.76% against 2.4% (run top-17).

Run top-19 missed the top's share on VSS: 1.77% (VDD 1.60%), along the south
ring under bank 5, where the decoded outputs' port and long-wire buffers
sit. The ring is 4.992 um high and holds two M6 supply lines along its rows,
VDD at y = 1.424 um and VSS at y = 1.808 um. The M8 pattern is set by the
banks' M6 straps, so the south ring holds one M8 strap, of VDD, centred at
y = 3.702 um, and the lowest VSS strap runs at y = 6.774 um, over the banks.
pdngen joins only crossing shapes, so neither ring line met an M8 strap of its
net, and the ring's cells reached the mesh only through the channels, up to
58 um away. The north ring has the same fault on VDD.

Run top-20 closed that gap with a stage on the routed database, which placed
2,858 V6 and V7 stacks on whatever M7 tracks the routes had left free and an
M8 VSS strap in the south strip. Static IR then read 1.403% on VDD and 1.400%
on VSS, worst at the supply nodes of banks 4 and 0. A grid that is complete
only after routing takes tracks that the router never planned for, so from
run top-29 on the grid is complete at the floorplan
(flow/uoc_top/edge_supply.tcl, sourced by the bank supply step):

* Each die-edge strip holds two M6 supply lines along its rows over the
  whole die width. A line that no M8 strap of its net covers (VDD and VSS in the south
  strip, VDD in the north one) is joined to the nearest M8 strap of its net
  in its strip by single-cut V6 and V7 stacks, two rows each, on every eighth
  M7 track.
* The south strip holds no M8 VSS strap in the mesh's pattern, so one is
  added in its free band beside the die edge, 1.42 um wide and 1.02 um from
  the VDD strap (the deck asks 1 um), with a V8 array at every M9 VSS strap.
* Stacks keep two M7 tracks clear of every port pin, so the decoded outputs'
  wires (one pin every six tracks in the south) and the north ports' wires
  cross the strip straight on their own tracks.

We kept the stacks rather than moving the lines under straps of their own
net. The lines' height is set by the bank ring's offset and the strips are
4.992 um high, so a 2 um strap of each net cannot fit over both lines, and a
mesh pattern shifted in the strips would break the alignment of every other
M8 strap with the banks' M6 straps.

The current that each path carries follows from the strips' cells. The
strips hold the port and long-wire buffers of the north and south ports.
A stack of two V6 and two V7 cuts is about 8.2 ohm from the extraction
rules (8.2 ohm a cut), and each line gets one about every 0.5 um, so the
line's current reaches M8 within a quarter of a micron, where it used to run
up to 58 um along the M6 line (0.288 um wide, about 1.3 ohm/um) to a channel.

.. image:: images/uoc_top_grid_corner.png
   :alt: Supply grid at the die's south-west corner, from the floorplan

The picture shows the south-west corner of the floorplan of run top-30, 24 x
12 um: the strip's two M6 lines (purple) at the bottom with their M7 stacks
(blue) up to the VDD strap on M8 (yellow) and down to the added VSS strap,
the bank ring's M6 sides above them, and the M5 straps of the ring and the
first channel (red).

In run top-30 the die-edge strips read 0.70% of drop on VDD and 0.88% on VSS,
from 1.60% and 1.77% without any stacks (run top-19), and the top's own cells
at most 1.25% and 1.16%. The worst nodes were still the bank supply nodes,
1.21% to 1.40% on VDD, worst at banks 4 and 0. We aimed at 1.3% a rail at the
top, and the grid joined at the floorplan did not reach it there.

Most of the bank nodes' drop came from the way the top's solver models a block,
not from the mesh. The solver joins each supply pin shape of a block at the
shape's centre, and ties all of them to one instance node through 1 mOhm
links, where it draws the block's whole current. The bank's abstract wrote
each M6 supply strap as one 117.45 um shape, so about 40 mA a bank entered the
top's grid at twelve strap centres (thirteen on VSS) and through short stubs
at the bank's west edge. Near each centre it came down a few single-cut V6
and V7 stacks and along the 0.288 um strap (about 1.3 ohm/um). We took the
drop apart on run top-30's layout with sign-off's own IR script, each time
with some layers' resistance set near zero:

=====================================  ======================  =============
layers made ideal                      bank nodes, VDD         worst, VDD
=====================================  ======================  =============
none (as signed off)                   1.206 to 1.403%         1.403%
M8, V8 and M9                          0.713 to 0.718%         0.75%
V6, M7 and V7                          0.611 to 0.823%         1.14%
M1 to M6 and V1 to V5                  0.286 to 0.323%         0.32%
=====================================  ======================  =============

In the bank the current leaves each M6 strap at its 44 crossings with the M5
straps of its net, 2.688 um apart. From run top-31 on, flow/uoc_bank/abstract.tcl
therefore writes each strap as one pin segment per crossing, centred near it
(528 segments on VDD, 572 on VSS), and the top's bank supply step joins the
segments of a strap again before it places its stacks, so the layout is the
same (15,000 stacks). On run top-30's layout with the split abstract the bank
nodes read 0.29% to 0.37% on VDD and 0.27% to 0.34% on VSS, and the worst
nodes are the top's own cells: 1.14% on VDD at the spine's south edge beside
bank 6, and 0.96% on VSS at the spine's west end. The solver still ties all
of a bank's segments in one node, whose drop is therefore a mean over them
and not the worst segment's. We read no drop at single segments.

The first sign-off of the routed bank (run bank-22) read 2.08% of static drop
on VDD and 1.62% on VSS, worst at the tag SRAMs, against the bank's 0.8%. Two
causes added up. The M5 straps beside the SRAM columns were too sparse, which
is the risk that the requirements name, and each SRAM counted the kit's
internal power tables on top of the specification's fixed power. With an M5
strap pair every 2.688 um in place of every 5.376 um, and SRAM power views
that drop the kit's internal power tables, the bank reads 0.36% on VDD and
0.27% on VSS at 28.4 mW (run bank-26). IR figures are estimates, because the
SRAM views are abstract.

The estimate at TT is 16.8 mW of SRAM and about 8 mW of cells a bank and about
20 mW at the top, about 220 mW in all, or 2.2 W/mm2 with 8.3 W/mm2 over each
data SRAM. Measured on the virus workload at TT, the top with its banks
draws 261.6 mW (run top-13), or 374 mA at 0.7 V. The bumps sit on a 50 um
grid over the whole die with VDD and VSS alternating as a checkerboard, 25 a
net, so each carries about 15 mA. One strap a bump would drop about 27 mV at
the top against a share of 11.2 mV, so M8 and M9 are dense meshes with
several straps a net inside each bump pitch, and each bump lands on every M9
strap of its net under its pad. Each SRAM counts the specification's power
(3.0 mW for a 128x64 and 1.2 mW for a 32x46). IR figures are estimates because
the SRAM views are abstract.

The virus workload runs both lookup ports on alternating data, hits the filter
with two stores and a snoop every cycle, keeps a sweep going in every bank and
sends a fill every cycle. Its standard-cell power must be at least 1.5 times
that of the sustained fetch workload.

We measure the virus ratio on the whole cache as well as on one bank
(scripts/power_ratio.sh). The gate-level bench runs the top's final netlist
with the bank's final netlist in all eight places, and OpenSTA sums the cell
power of the top and the banks at TT from that activity, with each level's
extracted parasitics and the SRAMs' fixed power left out. On the netlists of
runs bank-29 and top-20 the virus workload draws 134.3 mW of cell power
(45.5 mW at the top, 88.8 mW in the banks) against 40.3 mW for the sustained
fetch workload, a ratio of 3.33 (3.30 on runs bank-28 and top-17). The bank alone reads 11.08 against 3.65 mW,
or 3.04.

The levels' drops add, so we also check them together
(scripts/ir_combined.py). For each bank the bank's own worst drop (0.36% on
VDD and 0.27% on VSS, run bank-28) is added to the top's drop at that bank's
supply pins, against 2.4% at the analysed power. The top's analysis joins all
supply pins of a bank in one node, whose drop is a mean over the pins, so the
top part is the larger of that node's drop and the top's worst drop anywhere.
Both parts are estimates, because the SRAM views are abstract.

Vt
--

LVT is the base Vt. SLVT is used by repair alone, up to 25% of the cells.

Repair after routing
--------------------

Slew, capacitance and hold are repaired at global routing, last on the final
routes, with margins of 30% and 20%. Detailed routing still takes some nets
longer than their global routes: in run top-18 it left 20 slew misses at the
crossbar. The routed top is therefore repaired in three steps (``make
top-eco``):

- A clock ECO (flow/uoc_top/repair_clock.tcl) reads the final extraction.
  A clock net whose slew at SS exceeds 150 ps at a load has been detoured by
  the router: in run top-36 a crossbar branch net at the spine's centre was
  routed round bank 5 into the centre channel, its 122 registers took the
  clock 80 ps after their group, and the clk port register skew missed its
  limit. Its driver is replaced by a buffer at its loads' centre, fed from
  the net two levels up, so that the detour lies on a single load and costs
  about the stage that it skips. The same step adds a delay buffer ahead of
  each bank tap, since the tree balanced the banks against a mean register
  arrival that counts the BUFx4 at the bank's clock port in the bank's
  constraints (Clocking). Only the changed nets are routed again, and the
  database is extracted once more.
- A slew ECO (flow/uoc_top/repair_slew.tcl) repairs slew and capacitance to
  the limits on the final extraction, and hold to TOP_ECO_HOLD_MARGIN_PS,
  which is 0 in release 1.1. Since
  repair_design buffers along a net's Steiner tree, it cannot see a detour
  of the routed wire, so the loads over the limit are first split off behind
  a buffer halfway to their driver. In run top-19 that took the top from 35
  slew misses to none, where repair_design alone had left 14. Only new
  and resized cells may move, and only the nets whose pins changed or moved
  lose their wires and are routed again, globally and then in detail; every
  other wire stays. An earlier trial on run top-17 that routed the whole die
  again after such a repair brought 21 slew misses and 279 hold violators
  (runs/top-18.rst), which is why the route is limited to the changed nets.
- After a new extraction, the last setup misses are closed by swapping LVT
  cells to SLVT (flow/uoc_top/repair_vt.tcl). The two flavours share
  footprint and pins, so no wire moves.

Hold before routing is repaired with 15 ps of margin, and routing takes
about 10 ps of it (+4.1 ps at FF on the top's own paths in run top-32). A
trial of the slew ECO with a 15 ps margin (run top-34) added 57 hold buffers
and raised that to +11.1 ps, and the flat hold out of the banks from +5.9 to
+23.6 ps, with setup unchanged. It is not in release 1.1, since it makes a
new layout.

Build time
----------

``make signoff`` builds both levels from an empty folder and signs them
off. The top cannot start before the bank's views and skew report exist,
so the bank's flow and the top's flow run one after the other, and the
sign-offs and own checks run beside the next step. The table gives each
step on the critical path with the time measured on this machine (15 cores)
and its run. Detailed routing runs at fourteen threads at both levels,
which gives the same database as at eight or twelve.

=====================================================  ==========  ==============
step                                                   time        run
=====================================================  ==========  ==============
bank, synthesis to global routing (eight threads)      22 min      bank-29
bank, detailed routing (fourteen threads)              46 min      bank-30
bank, final stage, views and skew report               7 min       bank-29
top, floorplan to clock tree (four threads)            22 min      top-19
top, global routing stage                              2 h 5 min   top-21
top, detailed routing (fourteen threads)               about 1 h   top-21
top, repair after routing, most of it detailed         about 75    top-19
routing again                                          min
top, sign-off beside its own checks                    43 min      top-21
whole target                                           about 6 h
                                                       40 min
=====================================================  ==========  ==============

On the machine that replaced it, one ``make signoff`` from a clean checkout
took 3 h 1 min 45 s and passed at both levels (run top-27), inside the
five-hour aim; each step ran about twice as fast as in the table.

The bank's sign-off and own checks (under 40 minutes) run beside the top's
flow, and the hand-off (``make all``) adds about 50 minutes.

Two cuts were tried and are not yet in the flow. Half of the top's global
routing stage is its first repair_design on the routed parasitics, which
routes each changed net again as it goes (run top-21). Moving that repair
ahead of the first route, on estimated parasitics, with one more hold repair
at the end, took the stage to 1 h 15 min with 15 ps of hold at FF (runs
top-23 and top-24), but it has not been routed in detail. The slew ECO's
detailed routing, which works over the whole die for 28 changed nets, ended
clean in 21 minutes instead of 55 with the other nets held as special
wires, but OpenROAD then stopped on a corrupted heap (run top-26).

Two detailed routings of the top take about 20 GB each, so two builds of
the top cannot route side by side on this machine's 48 GB: in run top-29
the kernel stopped one of them.

Repeatable builds
-----------------

A build of a given commit must give the same databases, so that an ECO can
be laid on a rebuilt database and the sign-off figures hold for every build.
The bank's flow repeats exactly (runs bank-28 to bank-30, and both builds of
runs top-29 and top-30). The top's global routing stage did not: runs top-19
and top-21, and runs top-27 and top-28, parted there with other buffer
counts and slacks.

Every OpenROAD run of the top therefore has address space randomization
turned off (mk/uoc_top.mk), and the global routing stage writes a digest of
its database after each step. In runs top-29 and top-30 three runs of the
stage then agreed in content: the same logs, summaries, route guides, DEF
and Verilog. Their bytes still parted at the first repair_design, in the
numbering of 136 pin access points. repair_design routes each net it
changes again, and the pin access of that incremental routing numbers the
points it adds in the order in which its threads finish. Two runs of the
stage at one thread gave the same digest after every step (run top-29).

At the final stage the two builds of runs top-29 and top-30 gave the same
DEF, Verilog and SPEF (time stamp aside), so the layout and its sign-off
figures repeat. Their databases still differ in the access points'
numbering. The stage therefore runs at one thread (mk/uoc_top.mk). Two
builds of commit 18cd173 with it, side by side on one machine (runs top-32
and top-33), gave the same digest after every step of the stage and the same
5_1_grt.odb, as well as the same bank and the same top databases before it.
The second build was then finished from that database, and its final
database, DEF, Verilog and SDC are the same bytes as the first build's, and
its SPEF and GDS differ only in the dates that their writers put in (run
top-33, ``make compare-builds``). Detailed routing gives the same database
at any thread count (runs bank-30 and top-21), and the bank's flow repeats
at eight.

At one thread the stage took 1 h 42 min in run top-32, against 1 h 13 min to
1 h 35 min at four.

RTL freeze
----------

The RTL is frozen at commit 3799fcf. The bank's routed sign-off (run
bank-28), the top's placement and clock tree (run top-12) and the bench's
mutant draws called for no RTL change since. A later RTL change needs a
reason from a report, a review finding or a failing test. It is held as a
patch in eco/ that make applies to a copy of the RTL, and laid out as an ECO
(release 1.2) or in a new run of the top from the patched copy (release
1.3). Coverage runs in CI from here on.

The planned sizes stay those of the specification, 22,000 cells a bank and
17,000 at the top. The cell counts in the locked limits (44,000 and 34,000)
are ceilings against runaway synthesis, not plans: synthesis settings alone
move the count by about half, so the ceiling sits at twice the estimate.

=====  ==============================  ===============================  ===================
level  cells                           cell area                        outline
=====  ==============================  ===============================  ===================
bank   20,225 synthesized, 22,283      3,435.2 um2 routed, 52.4% of     117.456 x 78.304 um
       routed (bank-28)                the core at the start
top    10,831 synthesized (top-01),    2,158.7 um2 placed               509.760 x 223.904 um
       16,146 placed (top-12)
=====  ==============================  ===============================  ===================

Release 1.2: bank disable
-------------------------

Release 1.2 adds the bank disable mask of the configuration packet
(interface specification, Configuration packets), so that a core whose bank
fails MBIST in production test can run on the other seven. Release 1.1 is
signed off and its build repeats, so the change is made the way a frozen
block takes one: as an ECO on release 1.1's final top database. The RTL,
bench, model and flow scripts of release 1.1 stay as they are and keep
building its layout. The change is held in patches (eco/rtl.patch and
eco/bench.patch) that ``make eco-source`` applies to a copy in
build/eco/source, whose model then writes the copy's test cases.

The bank is not touched. Its ``cfg_enable`` pin already turns a bank off as
the specification requires of a disabled bank, so the change stays in the
top: eight register bits ``cfg_bank_disable`` beside the enable register in
the fill port, loaded from ops[15:8] on the same apply term and reset to 0,
and one AND gate for each bank between the enable register's net and the
bank's pin. The new path ends at the bank's pin register, as the enable
register's net did, so a packet takes effect in the same cycle as before.

The ECO stage (flow/uoc_top/eco_bank_disable.tcl, ``make
top-bank-disable``) works on a copy of release 1.1's final results (flow
variant bank_disable):

* Each new register bit gets the structure of way disable bit 0, found in
  the database by query: an OA211 of its own value, the apply term, a NAND
  of the packet bit and the apply term, and the synchronous reset. The reset
  net is reused, and the apply term reaches the new bits through a buffer of
  their own. The cells are placed beside the packet's register bits, and
  each AND gate beside its bank's pin.
* Each register drives its bank's gate through BUFx4 repeaters, one beside
  the register and then one every TOP_FUNC_ECO_REPEATER_UM (60 um) along
  the line to the pin, since the wire runs up to 520 um along the spine.
* Every start cell is locked while the legalizer places the new ones, so no
  start cell moves.
* Each new flop takes the clock leaf and scan enable of the nearest top
  register, and the eight flops join the chain hop that starts at the
  nearest register as one run.
* Slew is repaired on the changed nets, and hold on the new endpoints
  alone, one buffer at a time, to TOP_FUNC_ECO_HOLD_MARGIN_PS.
* Only nets whose pins changed lose their wires, and the router runs once.
  Pins that an earlier run found without an access point (DRT-1231) can be
  listed in TOP_FUNC_ECO_OPEN_PINS, so that the nets around them are
  opened before that call and the router's report holds only its own
  markers.
* Release 1.1's repair after routing then runs as it stands: extraction,
  the slew ECO, extraction again, the Vt swap, the final report and the GDS.

The ECO's hold margin is 15 ps on its new endpoints before routing, the
flow's own margin before routing. Routing took about 10 ps of that margin on
release 1.1's paths, so the new endpoints should end near +5 ps at FF, and
the slew ECO's repair to 0 ps catches any that do not.

The ECO's own targets are goals of its sign-off configuration
(signoff/uoc_top_eco.toml), beside the specification's limits:

==================  ==========  ==================================================
figure              bound       derivation
==================  ==========  ==================================================
cells added         95          8 registers, 24 cells of load logic, 8 AND gates,
                                1 apply buffer, 45 repeaters (one for each 60 um
                                started from each register to its pin: 3, 5, 7, 9,
                                2, 4, 6 and 9), and at most 9 hold buffers, one for
                                each new scan input and one for the chain's sink
cells moved         0           every start cell is locked while the new ones are
                                placed
nets routed again   260         95 new nets, and at most 34 existing nets that gain
                                a pin (the apply term, the reset, 8 packet bits, 8
                                bank enable nets, 8 clock leaves, 8 scan enable
                                nets and the chain's source), doubled, because the
                                detailed router also moves about one neighbour of
                                each new wire
setup at SS         +15.0 ps    release 1.1's +20.0 ps less 5 ps
hold at FF          0 ps        release 1.1's +4.1 ps less 5 ps, but never negative
IR drop, worse      1.157%      release 1.1's 1.137% on VDD plus 0.02 points; VSS
rail                            (0.961%) is held to 0.981% in the run record, since
                                the command gives the worse rail as its figure
==================  ==========  ==================================================

At commit b3a38d3, ``make signoff`` ran release 1.1's build and sign-off
and then the ECO (``make signoff-eco``): the patched copy and its synthesis
(about 7 min), the stage (46 min in run top-35, 26 of them the one detailed
route), and the ECO's sign-off beside its own checks (41 min, most of it
DRC). Added to release 1.1's 5 h 8 min that is about 6 h 45 min, over the
six-hour aim by the ECO's route and DRC. Run top-35 ran the ECO's targets in
the build folder of release 1.1's run top-32 rather than in one call from a
clean checkout. From release 1.3 on the layout no longer comes from this
stage (Release 1.3).

Release 1.3: test access port
-----------------------------

Release 1.3 changes the MBIST path of the test access port in three places.

* The instruction register and the MBIST run bit load at the falling edge of
  ``tck`` in Update-IR and Update-DR, as IEEE 1149.1 has it, so a tester may
  stop ``tck`` low in those states. Synthesis maps both to DFFASRHQN cells
  clocked through an inverter on ``tck``, like the ``tdo`` register, with the
  reset from the TAP's reset synchronizer, and they stay off the scan chains
  with the rest of the TAP. The run level launches at the falling edge, and
  the crossing's bound, which is set from the ``tck`` clock, covers both
  edges.
* MBIST_STATUS reads eight fail registers at the top (``u_mbist_control``)
  that load from the banks' sticky fail bits at the edge where done rises.
  They have no reset, so neither a core reset nor a start changes them, and
  they settle two ``tck`` periods before the TAP can first capture them with
  done high.
* The banks see a start three ``clk`` edges after the control and leave a
  core reset two edges after it. A two-bit mask, set at a start and by a core
  reset, makes the control ignore the banks' done at those edges, so done
  rises only from the banks' done of the current run.

The frozen RTL, bench and model stay as they are. The change is a second
set of patches, eco/tap/rtl.patch and eco/tap/bench.patch, which ``make
eco-source`` applies to the copy after release 1.2's.

A second ECO on release 1.2's database would have added a stage of about 50
minutes and its sign-off to a chain that already took about 6 h 45 min from
a clean checkout. Release 1.3 is a new run of the top instead. The top's
flow synthesizes the patched copy (flow/uoc_top/config.mk), and ``make
signoff`` builds the bank and this top from a clean checkout and signs both
off. The bank's RTL is not patched, so its flow and layout are release
1.1's. Release 1.2's ECO stage (flow/uoc_top/eco_bank_disable.tcl), its
targets in mk/uoc_top_eco.mk and its configuration (signoff/uoc_top_eco.toml)
stay in the tree, outside the build and CI. They run at commit b3a38d3.

Without the ECO, ``make signoff`` is release 1.1's target again with one
more repair step after routing. In run top-41 it ran in one call from a
clean clone in 5 h 11 min: the bank's flow beside the top's synthesis took
46 minutes, the top's flow to its filled database 2 h 56 min (2 h 5 min of
it global routing at one thread), the repair after routing and the GDS 63
minutes, and the top's sign-off 25 minutes beside its own checks.
