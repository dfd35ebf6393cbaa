top-18: bank views at the top's pin slew, test_mode buffered, input hold margin
================================================================================

Run top-17 left one hold miss on an input path, 13 slew pins and a flat
setup miss into bank 4. This run rebuilds the top from the clock tree of run
top-17 with a fix for each cause.

* Bank views at an ideal input transition. The bank's timing views give each
  input pin one setup and one hold value, and write_timing_model takes them
  at the session's input transition, which was ideal. The top drives the bank
  pins harder than that: in run top-17, 2,745 of the 3,720 bank input pins
  saw more than 50 ps at SS, 387 more than 100 ps, and the worst 239 ps. The
  slow and typical views now take the values at 100 ps
  (``BANK_PIN_SLEW_PS``), and the fast view keeps the ideal transition, which
  is the pessimistic side for hold. The setup value of ``req_set[4]`` rose
  from -18.2 to +10.5 ps (rise), which is the 28.2 ps between the top's view
  (+16.9 ps) and flat timing (-11.3 ps) on that path in run top-17. Read
  with the new views, run top-17's routed top misses setup by 29.5 ps.
* ``test_mode`` unbuffered. The flow's constraints hold ``test_mode`` at 0,
  so buffer_ports and repair_design passed its net by. The port drove three
  gates at the spine over 257 um of wire, 110 um of it on M2 (0.47 ns of
  slew). The global routing stage now puts a buffer at the port and lifts the
  case analysis while repair_design runs. insert_buffer stopped the first
  start of this run with a floating-point exception in the legalizer, whose
  grid did not exist yet; the stage now legalizes first, which moves nothing.
* Input hold. The budgets count from the port registers' mean clock arrival,
  which moves against a single capture register between global routing and
  extraction. The one input path of run top-17 lost 16.7 ps of hold slack that
  way. The flow now repairs input hold 10 ps early; sign-off's modes keep
  the minimum of 0.

The other nine slew pins of run top-17 are on nets whose routes are far
longer than the distance between their pins. From run top-17's DEF and
sign-off SPEF:

==============================  =========  ==========  ========  =========
net                             routed     pins apart  C         R
==============================  =========  ==========  ========  =========
u_crossbar_1.any_ops[226]       197.2 um   52 um       36.1 fF   5.7 kohm
u_crossbar_1.any_ops[133]       193.6 um   69 um       36.1 fF   5.1 kohm
rsp_ops[1290] (bank 5 output)   178.3 um               32.6 fF   6.5 kohm
test_mode                       257.2 um               44.4 fF   5.4 kohm
==============================  =========  ==========  ========  =========

Per micron, the extraction agrees with the flow's wire estimates (median
0.187 fF and 30.4 ohm over 13,431 nets longer than 20 um, against 0.173 fF and
32.3 ohm), so the slew misses come from the detours, not from the estimates.
Placement estimates put those pins at 108 to 143 ps. The detours appear in
the final global route, which runs after repair on the whole die again.

A repair after the last route needs that route's parasitics, and the stage
of run top-17 could not give it one: a second repair_design after its second
whole-die route stopped with ``[ERROR EST-0104] inconsistent parasitics
state`` (the second start of this run). The global routing stage
(flow/uoc_top/global_route.tcl) was therefore rebuilt on the resizer's
incremental routing:

* The banks keep the router's model from the first route to the last, so
  that the nets that repair changes are routed again on it as they change.
* After repair, legalization runs between ``global_route -start_incremental``
  and ``-end_incremental``, so only the moved cells' nets are routed again,
  and the route that repair judged is the one that detailed routing gets.
* Slew, capacitance and hold are then repaired once more on those final
  routes, with the same margins, and the changed nets routed again the same
  way.

The former stage and the new one ran side by side from the same tree
(flow variants base and inc, four threads each, 76 minutes each):

=====================  ===============  ===============
at global route, SS    former stage     new stage
=====================  ===============  ===============
setup WNS              -82.1 ps         -74.1 ps
setup TNS              -888.1 ps        -241.4 ps
hold WNS at FF         8.4 ps           11.2 ps
overflow               0                0
=====================  ===============  ===============

The repair on the final routes found the detours::

    [INFO RSZ-0034] Found 32 slew violations.
    [INFO RSZ-0037] Found 291 long wires.
    [INFO RSZ-0038] Inserted 312 buffers in 296 nets.
    [INFO RSZ-0032] Inserted 140 hold buffers.

The two worst paths start at ``scan_en``, which only the flow times at the
clock edge. The worst real path is the reset synchronizer's output to
``dec1_ops[249]`` (-31.5 ps), and then the fill port's ``head_force`` into
banks 3 and 7 (-12.0 ps). Global-route estimates of run top-17 read -55.3 ps
and the routed top met setup after the Vt repair. The new stage's results
went on to detailed routing.

ECO with a new route, tried on run top-17
-----------------------------------------

Before this run, a stage that buffers each net with a slew miss after its
driver on the extracted wires, repairs hold there, and routes the whole die
again from a new global route was tried on a copy of run top-17's final
results (8 threads for detailed routing, 46 minutes, clean in its last
round)::

    eco_route: before setup -29.5 ps (SS), hold -1.6 ps (FF), 17.2 ps (SS), 13 slew violators
    eco_route: 9 slew nets buffered
    eco_route: edits setup -29.5 ps (SS), hold 5.0 ps (FF), 22.2 ps (SS), 6 slew violators

The new route undid what the flow had repaired on the old one. Its final
report read 21 slew violators (worst 0.557 ns on a ``test_mode`` load, whose
port buffer did not shorten the 257 um wire), setup -39.4 ps and 279 hold
violators with the flow's constraints. A buffer after a weak driver does not
cure a detoured wire, and routing the die again brings new detours, so the
stage was not kept. The fix went into global routing instead, as above.

Detailed routing and final
--------------------------

Detailed routing took 46 minutes at 12 threads and ended clean in its ninth
round (11,479, 1,866, 1,408, 95, 19, 18, 18, 6 and 0 violations). The
rounds with 18 markers had them at the west and east ends of the ring and
at the crossbar, as metal spacing and shorts against the supply rails on M2
and M3.

The final stage at SS with the flow's constraints, and the Vt repair after
it (``make top-eco``)::

    repair_vt: before setup -26.6 ps (SS), hold 2.9 ps (FF), 34.1 ps (SS), 54 slew violators
    repair_vt: 6 slew drivers to SLVT
    repair_vt: setup round 1, 66 cells to SLVT
    repair_vt: after setup -17.7 ps (SS), hold 2.9 ps (FF), 34.1 ps (SS), 20 slew violators

The -17.7 ps is the ``scan_en`` path, which only the flow times at 1.111 ns.
The flow's report has no hold violator left, with input hold counted 10 ps
early.

Detailed routing detoured more nets than the final global route did, so
the repair on the final routes did not carry through. Of the 20 slew pins
left after the Vt repair, 15 are loads of one crossbar select net
(``net14603``, a BUFx5 with 69 loads), between 0.320 and 0.334 ns; two are
loads of a 70 um net from a BUFx12 that the router took longer (0.375 ns);
and three are crossbar register inputs (worst 0.447 ns on
``u_crossbar_1.ops_q[159]``). The port buffer took ``test_mode`` off the
list, and no bank response output is on it.

Sign-off
--------

``signoff run signoff/uoc_top.toml --record -j 12`` on the results of
``make top-eco``, 29 minutes beside flat timing:

====================  ===========================  ===========================
check                 top-17                       top-18
====================  ===========================  ===========================
slack                 setup passes; hold -1.7 ps   passes in every mode: setup
                      at FF on one input path      +21.3 ps at SS, hold +8.4 ps
                                                   at FF
electrical            13 slew pins (worst          20 slew pins (worst
                      0.510 ns)                    0.447 ns)
routing, drc, lvs     clean                        clean
ir                    VDD 1.40%, VSS 1.40%         VDD 1.40%, VSS 1.40%
                                                   (9.83 and 9.79 mV at TT)
clocks                port skew 22.4 ps, pin       port skew 19.8 ps, pin
                      slew 28.1 ps                 slew 24.2 ps
====================  ===========================  ===========================

The run read the pending rows as they stood at its start, which still held
the rows of run top-17's hold miss and flat setup miss. Its slack check
passed all 60 timing items and failed only because the hold row had nothing
left to hold::

    FAIL  slack        60 of 61 items passed, 120 s
            fail pending/*: nothing fails under the pending row uoc_top:slack: remove the row
    SIGNOFF FAIL uoc_top (not signed off): 27 passed; failed: slack; open: electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

Both rows were then removed, and the whole sign-off was run again without
``--record`` on the same results (``-j 10``, beside a CI trial), which
ended::

    SIGNOFF OPEN uoc_top (not signed off): 29 passed; open: electrical;
    not applicable: frozen, antenna, rebuilt, faults

Its record check compared 22 figures with runs/signoff.csv and passed. DRC ran on 235 of the 1,173
windows, and 112,295 markers lay in the 18 rules that stock blocks break
too. The run wrote its figures to runs/signoff.csv (23,005 cells of
3,545.0 um2, 268.7 mW).

Own checks
----------

=============================  ===========================  ===========================
check                          top-17                       top-18
=============================  ===========================  ===========================
flat timing, setup             -11.3 ps at SS in func and   passes in every mode: +2.0
                               bist, into bank 4            ps at SS in func and bist
                                                            (``fill_addr[12]`` into the
                                                            fill port), +15.8 ps into
                                                            the banks
flat timing, hold              passes (+1.6 ps at FF)       passes (+6.5 ps at FF,
                                                            +11.7 ps into the banks)
flat timing, skew across the   40.2 ps at SS, 40.1 ps at    58.7 ps at SS, 63.5 ps at
levels                         FF                           FF
Vt mix                         122 SLVT of 22,478 (0.54%)   202 SLVT of 23,005 (0.88%)
=============================  ===========================  ===========================

The skew across the levels grew by about 20 ps with the same tree: the
top's registers now arrive from 476.6 to 507.5 ps at SS (mean 487.8 ps)
against the banks' 493.8 to 517.0 ps means. The new views made the path
into bank 4 pass with the rest (+15.8 ps is the worst into any bank).

Scan shift (``make scan-shift-top``) passes on the routed netlist of this
run: 16 chains of 1,798 to 1,800 flops, 28,782 scan flops in all, every bit
right. The power ratio, the IR maps, the combined IR figure and the hand-off
views were not run again on these results, and their figures stay those of
run top-17.
