top-35: release 1.2, the bank disable as an ECO on release 1.1's top
====================================================================

Run top-35 lays the bank disable mask of release 1.2 on release 1.1's final
top database (doc/plan.rst, Release 1.2). It ran in the release build of
runs bank-32 and top-32, whose final top database is the one that run top-33
rebuilt byte for byte (sha1 29e1f7f8). ``make top-bank-disable`` checks that
digest before it starts::

    top-bank-disable: start database build/uoc_top/results/asap7/uoc_top/eco/6_final.odb, sha1 29e1f7f89bc582f12ea2d62edcaac3d670801feb (release 1.1)

The patched RTL was synthesized on its own (``make eco-synth``, 6 min 21 s)
as the reference of the equivalence check: 2,054 flip-flops against
release 1.1's 2,046, the eight new ones named
``u_fill_port.cfg_bank_disable[k]$_SDFFE_PN0P_``.

Trials
------

Four runs of the stage came before the one recorded below. The first
stopped on an error of the script's own hold check (slack read in ps and
compared in seconds, so it added no buffer), and one more was stopped by
hand once the first trial's sign-off had shown its slew misses. The other
two changed the script:

- Trial 1 placed the 40 cells of the change (eight registers, their load
  logic and eight AND gates) and 5 hold buffers, and routed 69 nets with
  no marker in 33 minutes. Release 1.1's slew ECO then read the new
  extraction::

      repair_slew: before setup -177.6 ps, hold 9.3 ps, 50 slew, 4 capacitance violators

  Each new register (SDFHx1) drove the whole wire to its bank's pin, up to
  480 um, with 1.96 ns of slew at bank 7's gate, and the apply term's NOR2
  had 26 loads. The ECO's own slew repair had seen none of this, because the
  new nets carry no parasitics until they are routed. The slew ECO split
  seven nets and routed again, and five pins were still over the limit at
  sign-off (0.71 ns at ``eco_bank_enable_2/B``). The sign-off command's
  netlist reader also stopped on ``eco_bank_disable_load_0``, a cell and a
  net of one name. The stage now gives the new bits the apply term through a
  BUFx4 of their own, puts a BUFx4 beside each register and then one every
  60 um (TOP_FUNC_ECO_REPEATER_UM) along the line to its bank's pin, 45 in
  all, and names nets apart from cells.
- Trial 2 left 16 new nets without a global route, so the detailed router
  left them open (``design_is_routed`` false after 26 minutes of routing).
  The global router had been told of the change only after the new cells
  were made. It is now told before the first new cell, and the stage names
  the open nets if it happens again.

The stage
---------

The recorded run took 46 min (18:43 to 19:29): the change 29 min, of which
its one detailed route at eight threads took 26 min with a peak of 21.3 GB,
and release 1.1's repair after routing and final stage 17 min. Its lines::

    eco_bank_disable: apply term _05604_, reset net12904, template u_fill_port.cfg_way_disable\[0\]$_SDFFE_PN0P_
    eco_bank_disable: bank 3, 518.0 um to the pin, 9 repeaters
    eco_bank_disable: chain u_fill_port.skid_q\[55\]$_DFFE_PP_ -> 8 new flops -> u_fill_port.skid_q\[54\]$_DFFE_PP_
    eco_bank_disable: u_fill_port.skid_q\[54\]$_DFFE_PP_/SI hold 8.0 ps, buffer added
    eco_bank_disable: 90 cells new or moved, 114 nets changed, 24 wires removed, 4 hold buffers
    [INFO GRT-0009] rerouting 114 nets.
    [INFO DRT-0199]   Number of violations = 0.
    repair_slew: before setup -38.4 ps, hold 9.3 ps, 0 slew, 0 capacitance violators
    repair_slew: nothing to route
    repair_vt: 0 cells swapped to SLVT

The router met no pin without an access point, so TOP_FUNC_ECO_OPEN_PINS
stays empty, and its report ends with no marker. Release 1.1's slew ECO
found nothing to repair and did not route, and the Vt swap found nothing
to swap. The flow's own setup figure (-38 ps) differs from the sign-off's,
as in every run of the repair after routing. The new flops hang on four
clock leaves of the fill port's group (18, 19, 21 and 24), and the eight
join top chain 3, which grows from 1,798 to 1,806 flops.

Sign-off
--------

``signoff run signoff/uoc_top_eco.toml --record`` took 41 min at six jobs
beside the own checks, and ended::

    PASS  frozen       4 of 4 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  drc          3 of 3 items passed, 2469 s
            note: 116835 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS uoc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check found 90 cells added, none removed, resized or moved, and
197 nets routed again: the 114 whose pins changed and 83 neighbours that the
router moved. The equivalence check proved the routed netlist against the
patched RTL's synthesis. Every own check passed on the ECO's top
(``make own-checks-eco``): the four-state reset on the patched RTL, scan
shift through all 16 chains (28,790 flops), the Vt mix (SLVT 2.05%), flat
timing in func, shift and bist at SS and FF, the floorplan check (3,506
checks) and the cache's power ratio under the patched bench (3.332).

==============================  ============  ============  ========
figure                          top-32        top-35        target
==============================  ============  ============  ========
setup at SS                     +20.0 ps      +19.5 ps      >= +15.0
hold at FF                      +4.1 ps       +3.3 ps       >= 0
hold at SS                      +29.7 ps      +29.7 ps
flat setup at SS, every mode    +12.3 ps      +12.3 ps
flat hold at FF, out of banks   +5.9 ps       +6.0 ps
flat hold at SS, out of banks   +24.7 ps      +24.8 ps
skew across levels, SS and FF   39.7, 48.1    39.6, 47.9    <= 100
IR drop VDD (worst node)        1.137%        1.138%        <= 1.157
                                (7.96 mV)     (7.96 mV)
IR drop VSS (worst node)        0.961%        0.964%        <= 0.981
                                (6.73 mV)     (6.75 mV)
IR drop, levels added           1.497, 1.232  1.497, 1.235  <= 2.4
DRC, stock-class markers        116,647       116,835
cells                           23,977        24,067
cell area                       3,714.3 um2   3,724.8 um2
SLVT share                      2.06%         2.05%         <= 25
cells added, moved              -             90, 0         <= 95, 0
nets routed again               -             197           <= 260
power ratio, whole cache        3.332         3.332         >= 1.5
==============================  ============  ============  ========

The worst hold path at FF is still release 1.1's, from ``fetch1_addr[0]``
to ``u_lookup_1.skid_q[0]``, now 0.8 ps less. The path's cells are
unchanged. Its cause (a clock leaf that gained a flop, or the extraction of
a rerouted neighbour) was not traced. The DRC markers are of the stock
classes on a draw of 235 of the die's 1,173 windows, as in run top-32, and
are not compared rule by rule.

``signoff run signoff/uoc_top_eco.toml --release`` then ran into a folder
of its own, beside the repeat and CI (38 min)::

    PASS  drc          3 of 3 items passed, 2247 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS uoc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The hand-off targets of ``make handoff-eco`` ran one by one in this build:
IR maps (doc/images/uoc_top_bank_disable_ir_vdd.png and _vss.png), the IR
sum with bank-32 (``make ir-combined``, PASS, 1.497% VDD and 1.235% VSS),
timing excerpts in runs/reports/bank_disable, and the views in
build/views/bank_disable.

Repeat
------

The stage ran a second time, from the same commit's scripts, in the build
folder of run top-33, whose release 1.1 database is byte-identical to
top-32's (53 min, beside the sign-off). ``make compare-builds
COMPARE_ECO=1`` then gave the same results for all 27 files, the ECO's among
them::

    compare_builds: same    uoc_top/results/asap7/uoc_top/bank_disable/6_final.odb (byte for byte, sha1 d02c7463c9)
    compare_builds: same    uoc_top/results/asap7/uoc_top/bank_disable/6_final.spef (without its *DATE line, sha1 334367dafe)
    compare_builds: same    uoc_top/results/asap7/uoc_top/bank_disable/6_final.gds (with the dates of 177 BGNLIB and BGNSTR records cleared, sha1 7791fccf80)
    compare_builds: PASS, all 27 results are the same

Release 1.1 from the same checkout
----------------------------------

With the RTL under the lock, release 1.1's own configurations ran on its
database in this build: ``signoff run signoff/uoc_bank.toml`` gave SIGNOFF
PASS (29 passed) and ``signoff run signoff/uoc_top.toml`` SIGNOFF PASS (30
passed, record included).

What was not run
----------------

- ``make signoff`` from a clean checkout with the ECO in it. Release 1.1 was
  built by that target at commit 18cd173 (run top-32), and the ECO's
  targets ran in the same build folder afterwards. The digest shows that
  the ECO started from release 1.1's database. That the present scripts
  still rebuild it was last shown from commit f46f9bf, whose repair after
  routing gave it byte for byte (runs/top-34.rst).
- The Murphi model of the bank pipeline was not given a bank that is
  disabled and enabled again (the review's last test case).
- The bench has no case in which a packet waits in the fill buffer when an
  MBIST run starts (review finding D7), because the run's start cycle
  follows the test clock; only that the mask is kept through a run is
  tested.
- The four-state reset simulation ran on the patched RTL, not on the
  routed netlist, as for release 1.1.
