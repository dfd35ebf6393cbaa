Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
who worked from the requirements and the plan alone. A second review of the
plan followed and raised five more cases (S1 to S5), and the spine's change
five more (S6 to S10). The top's new grid, clock taps and global-route model
(run top-15) were reviewed the same way (T1 to T5), and so were release
1.2's bank disable (D1 to D8) and release 1.3's test access port fixes (V1
to V3, W1 and W2). Each row gives the case
that broke the plan, its severity, the fix now in the specification, and the
test or run that covers it. No requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - In the virus workload every bank sweeps. A sweep that holds the tag slot
       keeps the arbiter from granting, ready stays low and the workload stops.
     - serious
     - Each way's page index is kept in flops beside its valid bit. The sweep
       walks those flops and never takes the tag slot. A way of a pending page
       counts as a miss.
     - bench test=virus (lookups, fills and sweeps in every bank in each
       64-cycle window) and test=sweep (a pending page misses during the walk)
   * - R2
     - A fill waiting in the top or in the bank while a store to its line
       retires writes stale operations later.
     - serious
     - Stores and the snoop are compared every cycle with the fill buffer and
       with the bank's fill stage on page and line. A matching fill is
       dropped, and so is a fill of a pending page.
     - bench test=fills (a store at each cycle from acceptance to after the
       tag write), both Murphi models
   * - R3
     - Two fills of one line fill two ways, and a one-hot-to-binary encoder
       returns the data of a third way.
     - serious
     - The hit way is chosen by a fixed-priority select, so a line held twice
       returns the lower way. S5 later removed the set read that avoided the
       second copy.
     - bench test=fills (two fills of one line, then a sweep)
   * - R4
     - The MBIST run toggle starts a run after a core reset or a TAP reset.
     - serious
     - The run request is a level, cleared by trst_n. The clk side starts only
       on a rising synchronized level, after it has seen the level low since
       its own reset.
     - bench test=mbist (rst_n alone and trst_n alone after a finished run,
       and trst_n alone during a run, which completes)
   * - R5
     - MBIST runs under traffic and leaves valid lines of March data.
     - serious
     - A run is treated as a reset of the cache logic. Ready is low until
       done, and the valid bits, pseudo-LRU, page-index flops and filter
       entries are cleared when done rises.
     - bench test=mbist (runs started in mid-traffic, no hit until refilled)
   * - R6
     - A core reset between a filter hit and its flush loses the flush.
     - serious
     - The first cycle after a core reset carries a flush with flush_snoop.
     - bench test=reset (rst_n in each cycle from the store to its flush)
   * - R7
     - A lookup accepted in the flush cycle is answered, and its operations
       are taken for the restart.
     - serious
     - Lookups accepted up to and including the flush cycle get no response.
     - bench test=flush (lookups in the cycles around flush_valid)
   * - R8
     - One M9 strap per bump drops about 29 mV at the top against a share of
       about 11 mV.
     - serious
     - M8 and M9 are dense meshes, several straps a net in each bump pitch,
       and each bump lands on every strap of its net under its pad.
     - signoff ir at the top with the bumps as sources: 1.403% on VDD and
       1.400% on VSS against 1.6% (runs top-20 and top-30)
   * - R9
     - SRAM inputs driven straight from flops miss hold at FF by a few ps.
     - minor
     - The bank's area carries one hold buffer per SRAM input, with room
       beside each SRAM pin edge.
     - signoff timing of the routed bank at FF (+3.0 ps, run bank-18)
   * - R10
     - A 5 um ring and 10 um channels are not whole track pitches, so bank
       pins land off the top's tracks.
     - minor
     - Ring, channels and spine are whole multiples of the track pitches
       (4.992 um and 9.984 um).
     - the top's floorplan check (bank origins and pins on the track grid)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A fill that needs a filter entry when all are taken sweeps and frees
       the oldest entry with no flush. A store to that page retiring later
       matches nothing, and operations already delivered from it retire
       stale. Invalidate-all has the same gap.
     - serious
     - A capacity eviction, an invalidate-all and the end of an MBIST run each
       raise one flush with flush_snoop, as the end of a reset does.
     - bench test=fills (eviction), test=config (invalidate-all), test=mbist
       (end of run), and the message model
   * - S2
     - A line whose last instruction crosses its 64-byte window is covered by
       one mask bit only, so a store to the next window misses it.
     - serious
     - Every instruction byte behind a fill lies in the 64-byte window of its
       address. The decoders end a line at the window boundary.
     - a bench assertion on every fill of every run
   * - S3
     - A redirect in the flush cycle keeps its lookup, which belongs to the
       path that the flush removes.
     - serious
     - The flush takes precedence. A lookup accepted with redirect_valid in a
       flush cycle is dropped.
     - bench test=flush (flush and redirect in one cycle), the message model
   * - S4
     - A fill or lookup stalled behind low ready can go stale, and the plan
       did not say whether it may be withdrawn.
     - minor
     - Requests may change or be withdrawn while ready is low. A fetch source
       stops old-stream lookups once it sees flush_valid, and a fill source
       withdraws a waiting fill on a store to its line.
     - bench assertions on its own stimulus in every run
   * - S5
     - Fills of consecutive lines of one page go to one bank and take two
       grants each, so the fill port runs at half rate.
     - serious
     - A fill takes one grant and writes without reading the set. A second
       copy of a line is allowed. The fixed-priority select returns one copy
       and a sweep clears both by page index.
     - bench test=fills (consecutive lines of one page, 1.000 fills a cycle)

Review of the spine change
--------------------------

The taller spine changes the floorplan, so the change went through the same
review before it was built, with the requirements, the plan and the measured
figures of runs top-07 to top-09. The proposal was a spine of 51.168 um.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S6
     - Counting tracks does not show that 51.168 um clears the centre. The
       same count gave the 38.880 um spine 309 tracks to spare, and its route
       still overflowed by 80,588. Two fits through the two measured routes
       put 51.168 um anywhere from 259 tracks clear to 223 short.
     - serious
     - The height is chosen by trial global routes. 51.168 um left 3,872 of
       overflow on M2, M4 and M6 at the centre, so the spine is the next
       legal height, 57.312 um (838).
     - trial routes of run top-11, then the global route of the top
   * - S7
     - With propagated clocks the crossing paths between the bank's port
       registers and the spine centre carry about 640 ps of unshared clock
       path on each side. At 5% derate they absorb only about 57 ps of skew,
       and at the 100 ps limit across the levels the slack is -41 ps.
     - serious
     - The trunk is balanced so that the banks' registers and the top's have
       the same mean arrival at SS, with a target of 50 ps either way between
       the bank's port registers and the top's registers.
     - the clock balance report of the top's tree and the flat timing check
       (func, SS)
   * - S8
     - The plan said legal spine heights repeat every 12.288 um. Under its
       two grid rules they repeat every 6.144 um, so 32.736, 45.024 and
       57.312 um are legal too.
     - minor
     - The plan lists the heights as 6.144k - 10.272 um.
     - the top floorplan check
   * - S9
     - The plan's crossing budget was stale: about 1,000 signals against an
       adjusted spine count added to a raw band count. The measured crossing
       is about 2,080 nets.
     - minor
     - The plan gives the measured crossing and the trial routes that chose
       the height.
     - run top-11
   * - S10
     - The bank origins are whole M5 pitches apart in x but not whole M7
       pitches (127.44 um is 1,991.25 M7 pitches).
     - minor
     - None needed. The bank has no M7 shape and its pins are on M5, so the
       plan claims alignment on M5 in x and M6 in y only.
     - the top floorplan check (bank origins on the M5 and M6 grids)

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The top's IR analysis joins every supply pin of a bank in one node. A
       bank draws most of its current at its SRAM columns, up to 50 um from a
       bump, so the node's drop is an average below the worst pin's, and the
       node shunts the M8 straps over the bank. The combined check adds the
       bank's worst drop to that average, and the top's own figure is low
       too.
     - serious
     - None in the grid. The node model is the sign-off command's, and its
       node voltages list the instances' pins only, so no worse top figure
       over a bank can be read from them. The combined figures and the top's
       IR figure are listed as estimates on that model.
     - scripts/ir_combined.py (at most 1.76% against 2.4%, runs bank-29 and
       top-20), listed as estimates in the integration notes' known limits
   * - T2
     - The taps are balanced to the bank's mean register arrival, but the
       crossings run to the bank's port registers, which sit by its clock pin
       and can come up to 40 ps earlier within the bank's 80 ps. With a tap
       up to half a delay buffer late, a top to bank pair can be 61 ps apart,
       over the 57 ps that the crossings absorb.
     - serious
     - Not changed in run top-15. The crossing pairs themselves are timed in
       flat timing at SS and FF, which decides whether the balance holds.
     - flat timing (func, SS and FF), and the top's port skew check
   * - T3
     - If the spine's straps stop short of the banks, the rows along the pin
       edge reach the grid only at the channel rings, 120 um apart, and a
       repeater there drops about 1.4% alone.
     - serious
     - The spine's M6 straps stop 2 um short by design, and pdngen also
       keeps its M5 pairs out of the space between a bank and its ring, so
       the case was real: run top-15 read 31% and 37% of drop in those
       rows. No rows lie within 2.7 um above or below a bank from run top-16
       on.
     - the top's ir check, and the grid's own check (which passed in run
       top-15, since the rows were joined, only far away)
   * - T4
     - North ports on every third M7 track and decoded outputs on every sixth
       share tracks with the V6/V7 stacks on every 24th, so some ports meet a
       stack every 3 um over the banks and must jog through an M6 band. The
       four-row M5 to M8 stacks also take M7.
     - minor
     - Not changed in run top-15. The detailed router jogs such routes, and
       its markers and the routing check show any that it cannot.
     - routing and lvs checks of the top
   * - T5
     - The plan's power estimate (220 mW, 16 mA a bump) was older than the
       measured virus power.
     - minor
     - The plan gives the measured 261.6 mW at TT, 374 mA and about 15 mA a
       bump.
     - the power check of the top's sign-off

Review of the bank disable
--------------------------

Release 1.2 adds a bank disable mask to the configuration packet, built as
an ECO on release 1.1's top. The change went to one more reviewer with only
the requirements, the specification, the plan and the proposal: an eight-bit
register beside the enable register in the fill port, and each bank's
``cfg_enable`` pin driven by the enable register ANDed with its inverted bit,
so that the bank and its layout stay as released. The reviewer worked the
packet against fills and lookups in each cycle around the apply cycle,
disable during a sweep, store hits on a disabled bank's pages,
invalidate-all with the mask, all eight banks off, core resets and MBIST
runs. Those cases work as specified. The faults found are below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A core reset clears the mask, so a failed bank takes fills again until
       the fill source sends the mask anew. A packet sent later for another
       reason (an invalidate-all with ops[15:8] at 0) enables the bank too.
     - serious
     - The specification makes it the fill source's duty: every packet
       writes every field, so each packet carries the mask, and the mask is
       sent after every core reset before the first fill. A register that
       survives the core reset would need a TAP register and another
       crossing, which the change does not justify.
     - bench test=config (reset with a bank disabled, then every bank
       enabled) and test=reset
   * - D2
     - The eight new flops go into a routed database after the scan swap and
       stitch, so they would sit on no chain and break full scan.
     - serious
     - The ECO places scan flops, gives them the scan enable and clock leaf
       of the nearest top register, and stitches them as one run into the
       chain hop that starts there.
     - scripts/scan_shift.sh on the ECO's netlist (chain 3, 1,806 flops, run
       top-35)
   * - D3
     - The release 1.1 text says that lines in a disabled way stay valid, but
       not that lines of a disabled cache do, so no test can expect a hit
       after the bank is enabled again.
     - minor
     - The specification says that lines in a disabled way or bank stay valid
       and are still swept.
     - bench test=config (lines served again after re-enable)
   * - D4
     - A fill to a disabled bank whose filter is full could be read as
       allocating, evicting and flushing under the filter rules.
     - minor
     - The disable check comes first in the list of drop reasons, and the
       specification says that such a fill allocates, evicts and flushes
       nothing. The bank's own rule already gates the eviction with the
       enable.
     - bench test=config (full filter in a disabled bank)
   * - D5
     - A store presented in the grant cycle of a fill that a disabled bank
       drops would hit by the release 1.1 text, but the line never reaches
       the filter.
     - minor
     - Both sentences now hold only for a fill that is written.
     - bench test=config
   * - D6
     - Release 1.1 ignored ops[15:8], so a source that drove them freely now
       disables banks.
     - minor
     - The specification lists the bits that stay ignored (ops[3:2] and
       ops[255:16]). Fill sources of release 1.1 must drive ops[15:8] to 0.
     - bench test=config (random ignored bits)
   * - D7
     - A disable packet waiting in the fill buffer when an MBIST run starts
       is dropped with the buffer, and the bank stays enabled.
     - minor
     - The specification says that a packet lost at the start of a run must
       be sent again after it, as it already did for every packet.
     - not tested: the run's start cycle follows the test clock, so no
       stimulus can place a packet in the buffer then; test=mbist shows the
       mask kept through a run (runs/top-35.rst)
   * - D8
     - A fill to a disabled bank still needs a grant, so it holds the fill
       buffer's head while lookups want that bank.
     - minor
     - None. Only fill bandwidth into a disabled bank is lost, and the fill
       source is not expected to send such fills. The integration notes
       state it.
     - none needed

Review of the test access port fixes
------------------------------------

Release 1.3 moves the TAP's update stages to the falling edge of ``tck`` and
gives the TAP a copy of the fail bits that no core reset or start clears
(plan, Release 1.3). The change went to a reviewer with the requirements,
the specification, the plan and the patch, who worked core resets of every
phase around the end of a run, starts while done is high, restarts during a
run, ``trst_n`` alone, Test-Logic-Reset through ``tms``, ``tck`` stopped in
both update states, the state at power-up, scan shift and the crossing
constraints, in simulation of the RTL and of the synthesized netlist. The
RTL that came out of that review went to a second reviewer, who worked
resets of every length and phase around a run's end, a start and the new
mask window, with ``clk`` running and stopped, and restarts from six cycles
before to three after the end flush. The faults found are below. The other
cases work as specified.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - After a run that found bank 5 failing, a core reset with no rising
       ``clk`` edge while ``rst_n`` is low (``clk`` stopped, or a pulse
       shorter than a period). The control leaves reset two edges before the
       banks and takes their old done as the end of a run: the copy loads the
       banks' cleared bits while ``tck`` still sees done high (done 1, fail
       00000000), and an end flush follows the reset flush.
     - serious
     - The control ignores the banks' done for two edges after its own
       reset.
     - bench test=reset (a reset with ``clk`` stopped and a 0.5 ns reset)
   * - V2
     - A run restarted so that the new start falls one to four cycles before
       the first run's end flush. The first run's done ends the new run's
       hold, so ready rises while the banks still test. With the first form
       of the V1 fix (an end only while the cache is held) the new run's
       fail bits were never copied either.
     - serious
     - The control ignores the banks' done at a start and at the two edges
       after it, and a cycle with a start is never a run's end.
     - bench test=mbist (restarts 4, 2 and 1 cycles before the end flush);
       a sweep from 40 cycles before to 10 after the end flush
   * - W1
     - A core reset falling in the cycle after done rises, with ``clk``
       stopped for 700 ns. The copy loaded one edge after done rose, so
       ``tck`` saw done high with the previous run's bits (done 1, fail
       00000000 after a run that found bank 5), and the copy changed at the
       first ``clk`` edge after the stop.
     - serious
     - The copy loads at the edge at which done rises.
     - bench test=reset (status reads through a reset with ``clk`` stopped
       at the edge at which done rises)
   * - W2
     - A core reset with ``clk`` stopped: done is cleared by a synchronous
       reset, so ``tck`` sees done high until ``clk`` runs again, against the
       first text of the Reset section (done falls within two ``tck`` edges).
       The fail bits read stay right.
     - minor
     - The specification counts the two ``tck`` edges from the first
       ``clk`` edge of the reset, or the first after ``rst_n`` rises when
       ``clk`` is stopped.
     - bench test=reset (done 0 or the last run's bits in every read)
   * - V3
     - The specification places a run's start at the third or fourth
       ``clk`` edge after the falling ``tck`` edge at the ports. The
       crossing is bounded without clock latency, so the two trees' insertion
       delays move that count. In run top-36's clock tree at SS the run bit
       reaches the synchronizer 166 ps after the ``tck`` edge and ``clk``
       419 ps after its edge, so a ``clk`` edge up to about 0.25 ns ahead of
       the ``tck`` edge takes the change and the run starts a cycle early.
     - minor
     - The specification allows the earlier start and gives the window.
       The RTL is unchanged.
     - not simulated: the bench runs the RTL without delays. The window
       is measured on the routed top at SS and FF (``make
       mbist-start-window``, 0.36 ns and 0.23 ns in run top-39)
