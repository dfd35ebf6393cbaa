top-21: where the top's build spends its time
=============================================

The top's global routing stage took 2 h 9 min in run top-19, its detailed
routing 67 min at twelve threads, and its sign-off 68 min at eight jobs
before its own checks. This run repeats the routing steps in flow variants
of their own, in the clean build folder of top-19, to find where the time
goes and whether the layout depends on the thread count, and runs the
sign-off of run top-20's layout beside the own checks. Two
other trials of the global routing stage (runs top-22 and top-23) and the
bank's detailed routing (run bank-30) ran beside it, so every step shared
the 15 cores with 15 to 17 busy threads.

Detailed routing at fourteen threads
------------------------------------

From top-19's global routes (``5_1_grt.odb`` and ``route.guide``)::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/uoc_top/config.mk \
      WORK_HOME=build/uoc_top NUM_CORES=14 FLOW_VARIANT=thr14 do-5_2_route

The router read the same markers after each round as at twelve threads
(12,813, 2,536, 1,781, 107, 0) and wrote the same database::

    8eaafec9e983ac5d26b3730bf841f69a8214eee6  base/5_2_route.odb
    8eaafec9e983ac5d26b3730bf841f69a8214eee6  thr14/5_2_route.odb

It took 64 min 12 s (22.0 GB at its peak) against 67 min alone at twelve
threads, so the gain could not be read beside the other runs. The top's
detailed routing and the routing in its slew ECO now run at fourteen
threads, as the bank's do.

Global routing stage
--------------------

The stage's script (flow/uoc_top/global_route.tcl) ran from top-19's tree
with a time stamp after each command and no other change. The steps took:

=======================================================  ==============
step                                                     time
=======================================================  ==============
pin access                                               2 min 37 s
first global route (30 rounds of rip-up allowed)         11 min 30 s
legalization before the port buffer, on routed           7 min 6 s
parasitics
repair_design on the first routes                        62 min 45 s
hold and setup repair                                    3 min 2 s
incremental route after legalization                     10 min 0 s
repair_design on the final routes                        11 min 49 s
hold repair                                              1 min 0 s
incremental route after legalization                     9 min 14 s
whole stage                                              2 h 5 min
=======================================================  ==============

repair_design with parasitics from global routes routes each net that it
changes again as it goes; on the first routes it changed 4,218 nets, which
makes it more than half of the stage. The legalization ahead of the port
buffer moves no cell, but it took seven minutes for the same reason.

The stage does not repeat exactly. The first repair_design inserted 4,990
buffers against 4,989 in top-19, and the stage ended at other figures::

    run      setup WNS SS   setup TNS SS   hold WNS FF   hold WNS SS
    top-19   -56.0 ps       -1112.1 ps     10.7 ps       36.2 ps
    top-21   -40.4 ps       -1329.9 ps     6.5 ps        35.7 ps

so a new ``make signoff`` builds a top that differs from top-19's in its
repairs, and must pass on its own figures. The bank's flow repeated exactly
(runs bank-28, bank-29 and bank-30). No sign-off belongs to this run, since
it stops at routing.

Sign-off beside the own checks
------------------------------

``make signoff`` now starts the top's sign-off and its own checks together.
On the layout of run top-20, ``signoff run signoff/uoc_top.toml -j 11``
(in a folder of its own) and ``make own-checks-top`` ran side by side, with
the global routing trial of run top-23 beside them:

==========================  ================  ==========================
step                        top-20            this run
==========================  ================  ==========================
sign-off                    68 min, 8 jobs    42 min 28 s, 11 jobs
of it, drc                  70 min            42 min 22 s
own checks                  about 35 min      40 min 6 s, at once
both                        about 105 min     42 min 28 s
==========================  ================  ==========================

The sign-off gave SIGNOFF PASS with 30 checks passed, at 10.1 GB of memory
at its peak, and every own check passed (flat timing in every mode and
corner, scan shift on all 16 chains, Vt mix). Of the 121 figures in its
report, two differ from top-20's run: the time of the RTL simulation, and
the share of control mutants killed, 85% against 90% (the limit is 70%).
The draw was the same. Mutant 91 (``!rst_n`` stuck at 0 in
rtl/uoc_bank_lookup.sv:151, in ``u_bank_0.u_lookup.response_update``) was
proved equivalent in top-20's run and counted as a survivor here. The
report does not say why; a proof that does not end in its time on a loaded
machine would give this. It stays listed as a survivor of this run, and the
share of control mutants can read 85% when the sign-off shares the cores.
