Echinus-UOC interface
=====================

Echinus-UOC returns decoded operations for two fetch addresses per cycle and
keeps them coherent with retired stores and snoops. This note gives what is
seen at the ports of ``uoc_top`` and of the hardened bank ``uoc_bank``, and
the registers behind them, to the cycle. The bench and the reference model are
written from it.

Conventions
-----------

* Every port of ``uoc_top`` except the test access port is sampled and driven
  on the rising edge of ``clk``. A transfer happens in cycle *n* when valid and
  ready are both high at the edge that ends cycle *n*.
* Edge *n* is the rising edge at the end of cycle *n*.
* "Reset" means the core reset ``rst_n``. The test access port has its own
  reset ``trst_n`` and clock ``tck``.
* Addresses are byte addresses. A virtual address (VA) has 48 bits, a physical
  address (PA) 44.

Address fields
--------------

=============  ===================  ============================================
field          bits                 use
=============  ===================  ============================================
entry offset   VA[5:0]              first byte of the line in its 64-byte window
set            VA[10:6]             one of 32 sets in a bank
bank           VA[14:12]            one of eight banks
virtual tag    {VA[47:15], VA[11]}  34 bits, VA[11] in bit 0
physical page  PA[43:12]            32-bit filter key
line in page   PA[11:6]             filter mask bit, equal to VA[11:6]
=============  ===================  ============================================

Every instruction byte behind a fill lies in the 64-byte window of its
``fill_addr``. The decoders end a line at the window boundary and never
deliver an instruction that crosses it, so one mask bit covers the whole line.

Ports of uoc_top
----------------

Clock and reset (north)

=============  ===  ======================================================
port           dir  description
=============  ===  ======================================================
clk            in   core clock, 900 MHz (1.111 ns)
rst_n          in   core reset, asserted low asynchronously
=============  ===  ======================================================

Lookup (north), for port *p* in 0 and 1

=================  ===  ==================================================
port               dir  description
=================  ===  ==================================================
fetchP_valid       in   lookup request
fetchP_ready       out  lookup accepted when high with fetchP_valid
fetchP_addr[47:0]  in   fetch address (VA)
redirect_valid     in   the fetch stream restarts; see Flush and redirect
=================  ===  ==================================================

Flush (north)

===============  ===  ====================================================
port             dir  description
===============  ===  ====================================================
flush_valid      out  flush every unretired operation
flush_id[7:0]    out  id of the store that hit the filter; 0 with flush_snoop
flush_snoop      out  the flush has no store id (snoop, eviction, invalidate, reset, MBIST)
===============  ===  ====================================================

Fill (west)

=================  ===  ==================================================
port               dir  description
=================  ===  ==================================================
fill_valid         in   fill request
fill_ready         out  fill accepted when high with fill_valid
fill_cfg           in   1: configuration packet, 0: line
fill_addr[47:0]    in   VA of the line's first operation
fill_ppn[31:0]     in   physical page of the line
fill_count[1:0]    in   operations in the line, minus one
fill_ops[255:0]    in   operation *k* in bits [64k+63:64k]; configuration in bits [7:0]
=================  ===  ==================================================

Store and snoop (east), for store *s* in 0 and 1

====================  ===  ===============================================
port                  dir  description
====================  ===  ===============================================
storeS_valid          in   a retired store
storeS_addr[43:6]     in   PA of the store's 64-byte line
storeS_id[7:0]        in   store id, returned on flush_id
snoop_valid           in   a snoop write from another agent
snoop_addr[43:6]      in   PA of the snooped line
====================  ===  ===============================================

Store 0 is older than store 1 in the same cycle. A store that writes two lines
is presented once for each line.

Decoded output (south), for port *p* in 0 and 1

====================  ===  ===============================================
port                  dir  description
====================  ===  ===============================================
decP_valid            out  response to the oldest outstanding lookup of fetchP
decP_hit              out  the line was found
decP_count[2:0]       out  operations in the line (1 to 4) on a hit, else 0
decP_ops[255:0]       out  operation *k* in bits [64k+63:64k] on a hit, else 0;
                           on a hit, a slot at or above the count holds what
                           the fill carried in it
====================  ===  ===============================================

When ``decP_valid`` is low, ``decP_hit``, ``decP_count`` and ``decP_ops`` are
all 0.

Test (east)

=================  ===  ==================================================
port               dir  description
=================  ===  ==================================================
tck                in   test clock, 25 MHz, asynchronous to clk
tms                in   test mode select
tdi                in   test data in
tdo                out  test data out, changes on the falling edge of tck
trst_n             in   test reset, asserted low asynchronously
test_mode          in   1 in scan test; bypasses the reset synchronizer
scan_en            in   1 shifts the scan chains
scan_in[15:0]      in   scan chain inputs
scan_out[15:0]     out  scan chain outputs
=================  ===  ==================================================

Lookups
-------

A lookup accepted in cycle *n* gets exactly one response on ``decP`` in cycle
*n*\ +6 or later, unless it is dropped (see Flush and redirect). Responses of
one port come in the order of their lookups. With no contention the response
is in cycle *n*\ +6.

A lookup hits when its bank holds, in some way of its set, an entry that

* is valid,
* has the lookup's virtual tag and entry offset,
* is in a way that the way-disable mask leaves enabled,
* belongs to a page that is not pending in the bank's filter,

and its bank is enabled (see Configuration packets). If several ways hit (a line can be filled twice), the
lowest-numbered way is returned. A hit returns the line's operation count and
operations. A miss returns ``decP_hit`` low.

``fetchP_ready`` comes from a register. Each port has a two-entry buffer; ready
is high when the buffer will have a free entry in the next cycle. A request may
change or be withdrawn while ready is low. The fetch source must not present a
lookup of the old stream after the cycle in which it sees ``flush_valid``.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank takes one request a cycle, a lookup or a fill. The head of each
port's buffer and the head of the fill buffer compete for the bank that their
address names.

* When both ports want one bank, the port with priority wins. Priority
  alternates every cycle, port 0 having it in the first cycle after reset.
* A fill wins its bank when no lookup wants it, or when the fill has lost its
  bank in each of the two previous cycles.

A port's head that is not granted waits, and so does the rest of its buffer.
Two lookups to different banks are both granted in one cycle, so the cache
returns eight operations a cycle. A lookup or fill to a disabled bank is
granted like any other request, and the bank answers the lookup with a miss
and drops the fill.

Fills
-----

A fill accepted in cycle *a* enters a two-entry buffer and is granted at the
earliest in cycle *a*\ +1. A granted fill writes the bank in one request:

* The bank finds the fill's physical page in its filter, or allocates the
  lowest-numbered free entry for it, and sets the mask bit of the line.
* The tag entry (virtual tag, count, entry offset and page index) goes to the
  victim way of the set, which becomes valid. The victim is the lowest-numbered
  enabled way that is invalid. If every enabled way is valid, it is the tree
  pseudo-LRU way when that way is enabled, else the lowest-numbered enabled way.
  When a lookup hit and a fill update the pseudo-LRU bits of one set at one
  edge, the victim comes from the bits before that edge, and the fill's
  update stands on the bits that both write.
* The operations are written one cycle later.

The set is not read first, so a second fill of a line that the set already
holds writes a second way. The lookup returns the lowest-numbered way and both
copies carry the same page index, so a sweep removes both.

A fill is dropped, with no effect on the bank, when:

* its bank is disabled, or every way is disabled. This is decided first, so
  such a fill allocates no filter entry, evicts none and raises no flush;
* a store or snoop to its line (same physical page and line in page) is
  presented in or after the cycle in which the fill was accepted and before
  the cycle in which the fill is granted. A store presented in the grant
  cycle or later finds the line in the filter and hits, unless the fill is
  dropped for another reason in this list;
* its page is pending in the bank's filter;
* its page needs a new filter entry and every entry is taken. The bank then
  starts a sweep of its oldest entry that is not already pending (oldest by
  allocation) and a flush with ``flush_snoop`` follows. If every entry is
  already pending, nothing else happens, because those sweeps free entries
  and their hits have raised flushes already. An entry is already pending
  when it became pending before the edge of the fill's tag write. An entry
  that a store or snoop hit makes pending at that same edge is not, so the
  eviction can choose it. It is then swept once and no other entry is freed.

A fill that a store or snoop presented in cycle *s* drops leaves the buffer
at edge *s*\ +1, unless it is granted in cycle *s*\ +1, when the bank drops
it. If it was the head, the fill behind it competes from cycle *s*\ +3.

The fill source must not deliver a line decoded before a store or snoop that
has already been presented to the cache. A request may change or be withdrawn
while ``fill_ready`` is low, and a waiting fill must be withdrawn when a store
or snoop to its line is presented. ``fill_ready`` comes from a register and is
high when the buffer will have a free entry in the next cycle.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A transfer with ``fill_cfg`` high is a configuration packet. It passes through
the fill buffer in order with the fills, and is applied in the cycle in which
it reaches the head of the buffer, without a bank grant.

==========  ===============  ===============================================
bits        name             effect
==========  ===============  ===============================================
ops[0]      enable           1: the cache is enabled (reset value 1)
ops[1]      invalidate_all   1: clear every valid bit and filter entry
ops[7:4]    way_disable      a set bit disables its way (reset value 0)
ops[15:8]   bank_disable     bit *k* set disables bank *k* (reset value 0);
                             release 1.2
==========  ===============  ===============================================

Bits ops[3:2] and ops[255:16] are ignored. Every packet writes every field,
so the fill source sends the bank disable mask that it wants kept in each
packet, and sends it again after every core reset before the first fill,
since reset enables every bank. Bank *k* is enabled when ``enable``
is 1 and bit *k* of ``bank_disable`` is 0. A lookup accepted after the cycle
in which a packet is applied sees the new enable, bank and way masks, and
fills behind the packet use them. A lookup accepted earlier may see either.
Lines in a disabled way or bank stay valid and are still swept.

A disabled bank behaves as a disabled cache does, for that bank alone. A
lookup to it misses and a fill to it is dropped with no effect on the bank.
Its filter still compares every store and snoop, its hits still raise
flushes and its sweeps go on, so the lines that it held when it was disabled
stay coherent and are served again once it is enabled. The bank disable lets
a core whose bank fails MBIST in production test run on the other banks.

Release 1.1 ignores ``bank_disable``.

An invalidate-all clears every valid bit, pending page and filter entry of all
banks. Fills granted before the packet was applied are cleared with the rest;
fills behind it are kept. ``flush_valid`` with ``flush_snoop`` follows two
cycles after the packet is applied, so a lookup accepted after the flush
misses every line written before the packet.

Page filter
-----------

Each bank holds ``FILTER_ENTRIES`` (16) filter entries. An entry holds a valid
bit, a physical page, a 64-bit mask of the lines of that page that the bank
holds, a pending bit, and the set at which its sweep started.

In every cycle each bank compares store 0, store 1 and the snoop with all its
entries. A comparison hits when the entry is valid, its page equals the
address's physical page, and the mask bit of the address's line is set.
Entries that are already pending still hit. A hit makes the entry pending.

From the lookup compare after the hit on, a way whose page index names a
pending entry counts as a miss. A sweep walks the page-index flops one set a
cycle, and clears the valid bit of each way whose page is pending. An entry
that becomes pending joins the walk at the walk's next set, and leaves after
the walk has visited all 32 sets. The entry is then freed. A page is therefore
swept in 32 cycles, and lookups and fills go on during a sweep.

The walk pointer holds while no entry is pending, and a core reset sets it to
set 0. An invalidate-all ends every walk at its clear edge, after that edge's
step. A walk under way when an MBIST run starts goes on during the run, and
the run leaves the pointer where the walk ended.

Flush and redirect
------------------

The flush pipeline for a store presented in cycle *s* is:

========  ==============================================
edge      register
========  ==============================================
*s*       store register at the east port
*s*\ +1   bank store register
*s*\ +2   bank hit register; the entry becomes pending
*s*\ +3   top hit register, merged over the banks
*s*\ +4   flush output register
========  ==============================================

``flush_valid`` is high in cycle *s*\ +5. The sources of a flush are:

==============================================  =========================================
source                                          flush_valid high in cycle
==============================================  =========================================
store hit, store in cycle *s*                   *s*\ +5, flush_id = the store's id
snoop hit, snoop in cycle *s*                   *s*\ +5, flush_snoop
capacity eviction of a fill granted in cycle g  *g*\ +4, flush_snoop
invalidate-all applied in cycle *c*             *c*\ +2, flush_snoop
end of an MBIST run                             see MBIST
end of a core reset                             the first cycle after reset, flush_snoop
==============================================  =========================================

Sources that fall in one cycle give one flush. ``flush_snoop`` is set if any
of them has no store id. Otherwise ``flush_id`` is the id of the oldest store
that hit: store 0 before store 1.

The flush or a redirect in cycle *f* drops lookups:

* Every lookup accepted in or before cycle *f* whose response would appear
  after cycle *f* gets no response (its ``decP_valid`` never rises).
* A response that appears in cycle *f* or earlier is delivered. After a flush
  the core discards it as unretired. In a redirect cycle it belongs to the
  old stream.
* A lookup presented with ``redirect_valid`` and accepted in cycle *f* is the
  first of the new stream and is kept, unless ``flush_valid`` is also high in
  cycle *f*. The flush takes precedence because it removes the branch that
  redirected.
* A dropped lookup that still waits in its port buffer keeps its place. It is
  granted and looked up like any other, and only its response is suppressed,
  so lookups behind it keep their order and timing.

Reset
-----

``rst_n`` is released through a two-flop synchronizer in the top. Let *e1* and
*e2* be the first two edges of ``clk`` after ``rst_n`` rises.

* While ``rst_n`` is low and up to edge *e2*, ``fetch0_ready``,
  ``fetch1_ready``, ``fill_ready``, ``dec0_valid``, ``dec1_valid`` and
  ``flush_valid`` are low, and stores and snoops are ignored. The outputs go
  low as soon as ``rst_n`` falls.
* In the first cycle after *e2* (the first cycle after reset),
  ``flush_valid`` and ``flush_snoop`` are high, because a flush may have been
  lost in the reset. The ready outputs are still low.
* From the second cycle after *e2* the ready outputs are high, and a lookup
  accepted then is answered normally. Stores and snoops are compared from the
  first cycle after *e2*.
* Reset clears every valid bit, pseudo-LRU bit and filter entry, sets the
  configuration to its reset values, empties every buffer and aborts an MBIST
  run. The test access port is not reset and keeps its state.
* Reset clears MBIST done at the first rising edge of ``clk`` while
  ``rst_n`` is low, or at the first after it rises if ``clk`` is stopped,
  and the synchronized done that the test access port sees falls within two
  rising edges of ``tck`` after that. The fail bits that
  MBIST_STATUS reads are not reset and keep the values of the last run that
  ended (see MBIST).

``trst_n`` resets the test access port alone: its state goes to
Test-Logic-Reset, the instruction to IDCODE and the MBIST run bit to 0. The
cache keeps running, and an MBIST run in progress completes.
Test-Logic-Reset reached through ``tms`` sets the instruction to IDCODE and
keeps the MBIST run bit. ``trst_n`` is asserted asynchronously and released
through a two-flop synchronizer on ``tck``, so the port stays in
Test-Logic-Reset at the first two rising edges of ``tck`` after ``trst_n``
rises and follows ``tms`` from the third.

``test_mode`` high passes ``rst_n`` around the synchronizer, for scan test.

MBIST
-----

The MBIST run bit is a level in a data register of the test access port,
loaded at the falling edge of ``tck`` in Update-DR. It crosses to ``clk``
through a two-flop synchronizer. The clk side starts a run when the
synchronized level rises, and only if it has seen the level low since the end
of the last core reset. A core reset therefore never starts a run, even with
the run bit held at 1, and neither does a TAP reset. A rise of the run bit
starts the run in the cycle after the third rising edge of ``clk`` that
follows that falling edge of ``tck`` at the ports, or one cycle later when
the first synchronizer stage misses the change. The ``clk`` tree reaches the
synchronizer later than the run bit does, so a ``clk`` edge up to 0.36 ns
ahead of the falling ``tck`` edge at the ports can also take the new bit
(0.23 ns at FF), and the run then starts one cycle earlier. A rise during a
run starts the run again, and only the last start has an end flush, 1,608
cycles after it. A start in the cycle of a run's end flush or later begins a
new run after that flush.

A run is treated as a reset of the cache logic:

* From the cycle after the start until the end, the ready outputs are low,
  stores and snoops are ignored, and lookups accepted before the start get no
  response.
* Each bank runs March C- on its four data SRAMs together, then on its four
  tag SRAMs together, and records a sticky fail bit.
* The fill buffer is emptied at the start, configuration packets in it
  included. The configuration registers keep their values. A packet that
  was lost so must be sent again after the run.
* When every bank is done, all valid bits, pseudo-LRU bits, page-index flops
  and filter entries are cleared, ``flush_valid`` with ``flush_snoop`` is high
  for one cycle, and the ready outputs rise in the cycle after it.

Done stays high until the next start or core reset. It crosses to ``tck``
through a two-flop synchronizer, and the fail bits are read only while the
synchronized done is high. Done rises one cycle before the end flush, and a
run has ended once its done has risen, even if a core reset then takes its
end flush. The fail bits that the test access port reads are a copy of the
banks' fail bits, taken at the edge at which done rises. Core resets and
starts leave the copy as it is, so it never changes while the synchronized
done can still be high, and it changes again only when the next run ends. A
status capture after a core reset or a start therefore reads done 1 with the
fail bits of the last run that ended while the synchronized done is still
high, and done 0 after it falls. Before the first run the copy is undefined
and reads as 0, since done is low.

March C- with background 0: up (w0); up (r0, w1); up (r1, w0); down (r0, w1);
down (r1, w0); up (r0). Each read is compared with the expected word.

Each element takes one SRAM access a cycle, so a bank makes 10 accesses a
word: 1,280 on the 128 data words and 320 on the 32 tag words. With the 8
cycles of the start and end pipeline, a run that starts in cycle s has its end
flush in cycle s + 1,608.

Test access port
----------------

The test access port follows the IEEE 1149.1 state machine. The instruction
register has four bits, loads 0001 in Capture-IR, and shifts least significant
bit first from ``tdi`` to ``tdo``. As in the standard, the instruction is
loaded at the falling edge of ``tck`` in Update-IR and set to IDCODE at the
falling edge in Test-Logic-Reset, and the MBIST run bit is loaded at the
falling edge in Update-DR. A ``tck`` stopped low in either update state
therefore leaves the new value in place.

============  ==============  ======  ===================================
instruction   code            length  data register
============  ==============  ======  ===================================
IDCODE        0001 (reset)    32      0x10E5C001, read only
MBIST_CTRL    0100            1       run bit, loaded in Update-DR
MBIST_STATUS  0101            9       bit 0: done; bits 8:1: fail of banks 0 to 7
BYPASS        1111, others    1       captures 0
============  ==============  ======  ===================================

MBIST_CTRL captures the current run bit. MBIST_STATUS captures
{fail, done} with the fail bits forced to 0 while the synchronized done is
low. ``tdo`` is 0 outside Shift-IR and Shift-DR.

Requests that meet
------------------

==========================================  ================================================
case                                        outcome
==========================================  ================================================
lookup and fill in one set                  the grant order decides: a lookup granted after
                                            the fill sees it; one granted in an earlier cycle
                                            does not. Accepted in one cycle, the
                                            arbitration rules give the order.
fill against store or snoop on one line     the fill is dropped if the store is presented in
                                            or after the fill's acceptance cycle and before
                                            its grant cycle; from the grant cycle on, the
                                            store hits if the fill is written
two fills of one line                       both are written, to two ways; lookups return the
                                            lower way and a sweep clears both
sweep against lookup                        a lookup compared after the hit misses the page
sweep against fill                          a fill of a pending page is dropped
two filter hits in one cycle                one flush; snoop first, then store 0, then store 1
filter hit against eviction, same edge      a store or snoop presented in cycle *g*\ -1
                                            hits at edge *g*\ +1, the edge of the tag write
                                            of a fill granted in cycle *g*. The eviction
                                            passes over only the entries pending before
                                            that edge, so it can choose the entry that the
                                            hit marks. That entry is swept once and no
                                            other entry is freed. Both flushes fall in
                                            cycle *g*\ +4 and give one flush with
                                            ``flush_snoop``
the same, every other entry pending         the fill evicts the entry that the hit marks,
                                            and the flush in cycle *g*\ +4 has
                                            ``flush_snoop`` set and ``flush_id`` 0, also
                                            when the hit is a store's
flush against redirect, same cycle          the flush wins; the lookup presented with the
                                            redirect is dropped
configuration packet in mid-traffic         applied at the buffer head; lookups accepted
                                            before it may see either setting
lookup or fill to a disabled bank           granted; the lookup misses and the fill is
                                            dropped. The bank's filter compares, hits,
                                            flushes and sweeps as when it is enabled
MBIST start against traffic                 ready falls, outstanding lookups get no response
MBIST_STATUS capture against a core reset   done 0, or done 1 with the fail bits of the last
or an MBIST start                           run that ended
rst_n alone                                 see Reset; the TAP keeps its state
trst_n alone                                the cache keeps running; no MBIST start
==========================================  ================================================

Ports of uoc_bank
-----------------

The bank is a hardened partition with every port on its spine edge. Every
input is captured by a register in the bank, and every output comes from one.

==========================  ===  ================================================
port                        dir  description
==========================  ===  ================================================
clk                         in   core clock
rst_n                       in   synchronous reset, registered in the top and again in the bank
req_valid                   in   one request this cycle
req_fill                    in   1: fill, 0: lookup
req_set[4:0]                in   set
req_tag[33:0]               in   virtual tag
req_offset[5:0]             in   entry offset
req_count[1:0]              in   fill: operations minus one
req_ppn[31:0]               in   fill: physical page
fill_ops[255:0]             in   operations of the fill requested in the previous cycle
rsp_valid                   out  response to the lookup requested four cycles earlier
rsp_hit                     out  hit
rsp_count[1:0]              out  operations minus one, 0 on a miss
rsp_ops[255:0]              out  operations, 0 on a miss
store0_valid, store1_valid  in   store this cycle
store0_addr[37:0], ...      in   PA[43:6] of the store
snoop_valid                 in   snoop this cycle
snoop_addr[37:0]            in   PA[43:6] of the snoop
hit_store0, hit_store1      out  the store of two cycles earlier hit
hit_snoop                   out  the snoop of two cycles earlier hit
hit_evict                   out  a fill of two cycles earlier evicted an entry
cfg_enable                  in   bank enabled
cfg_way_disable[3:0]        in   way-disable mask
cfg_invalidate              in   invalidate-all, one cycle
mbist_start                 in   start a run, one cycle
mbist_done                  out  the run has finished
mbist_fail                  out  the run found a fault
scan_en                     in   scan shift enable; holds the clock gates open
scan_in[1:0]                in   scan chain inputs
scan_out[1:0]               out  scan chain outputs
==========================  ===  ================================================

Bank pipeline, for a request on the pins in cycle *g*:

========  =============================================================
edge      register or memory
========  =============================================================
*g*       request register
*g*\ +1   tag SRAMs take the set (lookup); fill: tag write, valid bit,
          page index, mask bit, pseudo-LRU
*g*\ +2   data SRAMs take {set, way} (lookup read or fill write);
          lookup: pseudo-LRU on a hit
*g*\ +3   response register
========  =============================================================

``rsp_*`` is valid in cycle *g*\ +4. ``cfg_invalidate`` on the pins in cycle
*c* clears the tables at edge *c*\ +1, and a fill on the request pins in cycle
*c* writes after the clear. A store on the pins in cycle *t* is
registered at edge *t*, compared in cycle *t*\ +1 and gives ``hit_*`` in cycle
*t*\ +2. In the top, the request pins are driven from the port buffers through
the arbiter, and ``rsp_*`` goes through the crossbar to the output register.
