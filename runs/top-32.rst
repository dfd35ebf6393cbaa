top-32 and top-33: release 1.1 from one make signoff, and a second build
========================================================================

We cloned commit 18cd173 twice, each clone with an empty build folder of its
own, and started ``make signoff`` in the first (run top-32, with its bank as
run bank-32) at 04:26. The second clone (run top-33) ran the same flow
targets a minute later, without the sign-off: the top's synthesis beside
``make bank-final bank-abstract bank-skew``, then ``make top-eco``. The two
builds shared the machine's 15 cores, with the second at the lowest
scheduling priority from the top's global routing on.

``make signoff`` ended with exit status 0 after 5 h 8 min (04:26 to 09:35),
in one call::

    SIGNOFF PASS uoc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uoc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: top sign-off exit 0 (build/logs/signoff_top.log), top own checks exit 0

What the target ran
-------------------

- Both sign-offs, above. The top's DRC ran on 235 of the die's 1,173 windows
  of 10 um, the command's sample for a die of this size, and the bank's on
  36 of 96.
- The bank's own checks: scan shift through both chains, SLVT 0.00%, skew
  in the bank, power ratio and the floorplan check.
- The top's own checks: the four-state reset simulation, scan shift through
  all 16 chains (28,782 scan flops), SLVT 2.06%, flat timing in func, shift
  and bist at SS and FF, and the floorplan check.

The bank is the same database as in runs bank-31 and top-30 (6ca163a3), and
its views differ from them only in the abstract's supply pins. The top's
bank supply step laid 15,000 stacks on the banks and 6,487 on the spine's
straps, as before. The slew ECO met DRT-1231 on the same pin as in runs
top-29 and top-30 and routed again after removing 41 wires. The Vt repair
swapped 302 cells to SLVT.

Results
-------

=====================================  ================  ================
figure                                 top-30            top-32
=====================================  ================  ================
setup slack, SS, sign-off              +19.3 ps          +20.0 ps
hold slack, FF, sign-off               +3.8 ps           +4.1 ps
flat setup SS / hold FF                +12.3 / +5.9 ps   +12.3 / +5.9 ps
skew across the levels, SS / FF        39.7 / 47.8 ps    39.7 / 48.1 ps
cells routed, SLVT                     23,977, 2.08%     23,977, 2.06%
power, virus workload, TT              271.8 mW          271.8 mW
IR drop, VDD / VSS                     1.403 / 1.400%    1.137 / 0.961%
worst IR node, VDD / VSS               bank 4 / bank 0   top cells / top cells
bank nodes, VDD                        1.206 to 1.403%   0.290 to 0.372%
bank nodes, VSS                        1.119 to 1.400%   0.272 to 0.338%
die-edge strips, VDD / VSS             0.70 / 0.88%      0.47 / 0.50%
global route overflow                  0                 0
routing markers after detailed route   0                 0
global routing stage                   1 h 13 min to     1 h 42 min at one
                                       1 h 35 min at     thread
                                       four threads
=====================================  ================  ================

Static IR
---------

The drop at each bank's joined supply node, in %::

    bank   0      1      2      3      4      5      6      7
    VDD    0.301  0.328  0.344  0.290  0.313  0.349  0.372  0.306
    VSS    0.326  0.316  0.288  0.338  0.310  0.308  0.272  0.313

The figures equal those that run top-31 read on top-30's layout with the
split abstract. The worst node on VDD is a group of the top's cells at
(283.3, 86.4) um, on the spine's south edge beside bank 6, at 1.137%
(7.96 mV), and on VSS the clock buffers at (9.9, 98.0) um, at the spine's
west end, at 0.961% (6.73 mV). Both are within the aim of 1.3%. The solver
still joins each bank's pins in one node, so the bank figures are means over
528 and 572 pin segments.

Repeat of the build
-------------------

Run top-33 gave the same bank (6_final.odb 6ca163a3, the same DEF, LEF and
Liberty views) and, at the top, the same floorplan, placement and clock tree
databases as run top-32. In the global routing stage, every step's digest
was the same in both::

    global_route: pin_access digest ff968106ff58676fc50af32ac4731cda9725520e
    global_route: first_route digest f59324a6f7482adf31eff89e3476e7274fe900fe
    global_route: first_repair_design digest 0db8447ce9e37c414c6a76cb20575d85501cef87
    global_route: first_hold_repair digest a149715231824fd2594010360148a0c58f4e99a5
    global_route: setup_repair digest 18b4b33398374c2895b255674f8f2274aec77caa
    global_route: second_route digest fca59cc3c896ee8ca81fcb3ed63fc87c39bf50f5
    global_route: second_repair_design digest 61a0171c330c325ad10e9b3d720eeecd0c7b586b
    global_route: second_hold_repair digest 543dad3c455aa8fc348d9a4da9fa3c4fcdeac2da
    global_route: final_route digest ec00997b1c8c1b36a8600e6da028f750969b53b4

and the stage's databases were byte-identical (5_1_grt.odb ec00997b). Run
top-33 entered detailed routing at the same time as run top-32. The two
routers would have needed about 45 GB together, so the second was stopped
and then ended, and its final database was never written. Detailed routing
gave the same database at any thread count in runs bank-30 and top-21, and
runs top-29 and top-30 gave the same final DEF, Verilog and SPEF, but two
final databases of this flow have not been compared. The second build was
finished later from its saved global routing database, and its final results
equal this build's (runs/top-33.rst).

DRC markers of the stock classes
--------------------------------

The deck ran on the same 235 windows as in run top-30 and found 116,647
markers of the stock classes in 19 rules, against 116,645. Four rules moved:

==============  ======  ======
rule            top-30  top-32
==============  ======  ======
M4.S.5          6,847   6,843
M5.S.5          1,117   1,121
V1.S.4          913     914
V5.M6.AUX.2     20,247  20,248
==============  ======  ======

The other 15 rules kept their counts, V7.M8.AUX.2 at 10,223 among them. The
changes are of the size that the slew ECO's rerouted nets and the 302 Vt
swaps leave between two builds, since the stacks and the mesh did not
change.

The slew ECO's detailed route
-----------------------------

The slew ECO's incremental route reached its bound of ten rounds with 347
markers of its own, as run top-30's did with 328, near the nets that it
routed again around the DRT-1231 pin. Run top-30's record did not say so. Of
the 347, 175 were shorts, 83 end-of-line keep-outs, 61 metal spacings, 14
end-of-line spacings, 10 cut spacings and 4 cut shorts (6_0_repair_slew_drc.rpt
in the eco reports). Sign-off's routing check found no short and no rule
violation on the final database, and LVS passed. OpenROAD's own checker
(``drt::check_drc``, run by hand on the whole die) found 362 markers and no
short on the final database, against 361 of the same kinds on the routed
database before the ECO, for which the router had reported none. The ECO
report's shorts are therefore not in the final database. Why the router
reported them at the end of its rounds was not found. It was found later: they are
the markers of the router's first call, stopped by DRT-1231, carried through
the second call (runs/top-33.rst).

Hand-off and release runs
-------------------------

The release bars ran on this build, each into a folder of its own::

    signoff run signoff/uoc_bank.toml --release   SIGNOFF PASS uoc_bank: 29 passed
    signoff run signoff/uoc_top.toml --release    SIGNOFF PASS uoc_top: 30 passed

The bank's took 12 minutes at six jobs, while the top's global routing ran,
and the top's 61 minutes at five, beside the top's own sign-off and the
hand-off targets. The targets of
``make handoff RUN=top-32`` (the part of ``make all`` after ``make
signoff``) ran in its order but in two calls, the first beside the top's
sign-off and the second after it, since the timing excerpts read that
sign-off's reports: power ratios and IR maps, then the levels' IR added up,
the timing excerpts and the hand-off views::

    POWER RATIO PASS: virus/fetch cell power of u_bank_0 3.038, limit 1.5
    POWER RATIO PASS: virus/fetch cell power of uoc_top with its eight banks 3.332, limit 1.5
    u_bank_6  VDD      2.52     2.60     7.96    10.48   1.497   1.871  PASS
    u_bank_6  VSS      1.90     1.91     6.73     8.62   1.232   1.540  PASS
    ir_combined: PASS

The whole cache draws 134.3 mW of cell power on the virus workload against
40.3 mW on the sustained fetch workload. The IR maps in doc/images, the
excerpts in runs/reports and the layout picture come from this build.

What was not run
----------------

- The second build's detailed routing and later stages, so the final
  databases of two builds of this flow were not compared (above). They were
  run and compared later (runs/top-33.rst).
- A further DRC draw of this layout with ``--seed``. Two were run later
  (runs/top-33.rst).
- The flat hold margin at FF is +5.9 ps, on the scan path from bank 7's
  ``mbist_fail`` register to ``u_store_port.snoop_addr_q[8]``. The top's
  view of the bank reads the same path at +10.1 ps, so the view is 4.2 ps
  optimistic there, and the flow repairs hold on the view with 15 ps of
  margin. No repair reads flat timing, so this path did not get the flow's
  margin. The top's own hold at FF is +4.1 ps, on the input
  ``fetch1_addr[0]``, also below that margin after routing. Neither is a
  miss.
