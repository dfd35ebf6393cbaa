top-23: first repair on estimated parasitics, ahead of the first route
======================================================================

After run top-22, this trial moved the stage's first repair_design, with
the port buffer ahead of it, in front of the first global route, on
parasitics estimated from placement. The first route then routes the
repaired netlist once, as a full route, and everything after it (hold and
setup repair, incremental route, repair on the final routes, hold, last
incremental route) stays as in flow/uoc_top/global_route.tcl. It started
from top-19's tree in its own flow variant, beside the bank's and the top's
routing trials of runs bank-30 and top-21 and the sign-off of top-20.

Time
----

=====================================================  ============  ============
step                                                   top-21        top-23
=====================================================  ============  ============
legalization and repair_design on the first routes     69 min 51 s   --
legalization and repair_design on estimates            --            21 s
first global route                                     11 min 30 s   24 min 49 s
hold and setup repair                                  3 min 2 s     19 min 54 s
incremental route                                      10 min 0 s    11 min 6 s
repair_design on the final routes, hold repair         12 min 49 s   19 min 36 s
last incremental route                                 9 min 14 s    16 min 42 s
whole stage                                            2 h 5 min     1 h 39 min
=====================================================  ============  ============

The first route took twice as long: it routed 4,604 more nets at once and
needed 19 rounds of rip-up, against 13, to clear its overflow. Hold repair
on those routes took 18 minutes for 14 buffers.

Result
------

The repair on estimates found 3,884 long wires and 258 slew misses (4,604
buffers), but the routes then showed 895 long wires and 164 slew misses
more, against 466 and 82 in top-19, so the repair on the final routes
inserted 1,087 buffers, and the last route moved enough to leave hold short
at FF::

    run      setup WNS SS   setup TNS SS   hold WNS FF   hold WNS SS
    top-19   -56.0 ps       -1112.1 ps     10.7 ps       36.2 ps
    top-21   -40.4 ps       -1329.9 ps     6.5 ps        35.7 ps
    top-23   -116.4 ps      -1059.0 ps     -16.4 ps      1.3 ps

The three worst setup paths start at ``scan_en``, which only the flow's
constraints time at the core clock (sign-off's shift mode runs at 100 MHz);
the worst path that sign-off times ends at ``dec1_ops[137]`` at -46.1 ps.
Hold at FF is 17 ps short of top-19's margin after the same steps.

The stage saved 26 minutes and lost the hold margin that the later stages
are built on, so it was not routed in detail and the flow keeps its first
repair on the routed parasitics. No sign-off belongs to this run.
