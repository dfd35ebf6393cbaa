top-33: the second build of release 1.1 to its final database
===============================================================

Run top-33 is the second build of commit 18cd173, made beside the release
build (run top-32, runs/top-32.rst). It had been stopped as its detailed
routing began, with its global routing database saved. We ran ``make
top-eco`` in its clone from that database, alone on the machine: detailed
routing at 14 threads, the extraction, the slew ECO, the extraction again, the
Vt repair and the final stage, 67 minutes in all (10:34 to 11:41). The
stages repeated their predecessors' messages::

    repair_slew: 18 cells new, resized or moved (16 new), 34 nets changed, 18 wires removed
    repair_slew: u_crossbar_0.ops_q\[27\]$_DFF_P_/SE has no access point; 41 wires removed around it, route 1 runs again
    repair_vt: 302 cells swapped to SLVT

Detailed routing peaked at 22.7 GB and ended with no marker. The slew
ECO's router again ended its ten rounds with 347 markers in its own report.

Comparison
----------

``make compare-builds OTHER=...`` (scripts/compare_builds.py) compares 20
results of two build folders. Databases, DEF, Verilog and SDC are compared
byte for byte. A SPEF is compared without its ``*DATE`` line, and a GDS
with the dates of its BGNLIB and BGNSTR records cleared, since the writers
put the time of the run there and nowhere else. Between top-32 and top-33::

    compare_builds: same    uoc_bank/results/asap7/uoc_bank/base/6_final.odb (byte for byte, sha1 6ca163a333)
    compare_builds: same    uoc_top/results/asap7/uoc_top/base/5_1_grt.odb (byte for byte, sha1 ec00997b1c)
    compare_builds: same    uoc_top/results/asap7/uoc_top/base/5_route.odb (byte for byte, sha1 c3cb1894aa)
    compare_builds: same    uoc_top/results/asap7/uoc_top/eco/6_final.odb (byte for byte, sha1 29e1f7f89b)
    compare_builds: same    uoc_top/results/asap7/uoc_top/eco/6_final.spef (without its *DATE line, sha1 5b117a4794)
    compare_builds: same    uoc_top/results/asap7/uoc_top/eco/6_final.gds (with the dates of 176 BGNLIB and BGNSTR records cleared, sha1 27eca23112)
    compare_builds: PASS, all 20 results are the same

The top's final database, DEF, Verilog and SDC are therefore the same bytes
in both builds, and the SPEF and GDS differ only in their dates (1,056
bytes of the GDS, all in the 176 date records). The sign-off figures of
run top-32 hold for both builds. The comparison was seen to fail on a copy
of top-33's folder with one space added to the final DEF, one bit changed
near the end of the GDS and the final SDC removed::

    compare_builds: DIFFERS uoc_top/results/asap7/uoc_top/eco/6_final.def (byte for byte, sha1 3c3557e116 and 2e37174fe4)
    compare_builds: MISSING .../uoc_top/results/asap7/uoc_top/eco/6_final.sdc
    compare_builds: DIFFERS uoc_top/results/asap7/uoc_top/eco/6_final.gds (with the dates of 176 BGNLIB and BGNSTR records cleared, sha1 27eca23112 and a8f5ed7581)
    compare_builds: FAIL, 3 of 20 results differ or are missing

Hand-off in one call
--------------------

``make handoff RUN=top-32`` ran again on run top-32's build, in one call
and alone, in 35 minutes with exit status 0. Its power ratios (3.038 and
3.332), combined IR (1.497% VDD, 1.232% VSS) and the nine timing excerpts
and four IR maps that it wrote are the same as those written in two calls
before, byte for byte.

Further DRC draws
-----------------

Two further draws of run top-32's layout ran with their own output folders::

    signoff run signoff/uoc_top.toml --only drc --seed 13
    PASS  drc          3 of 3 items passed, 1938 s
            note: the deck ran on 235 of the die's 1173 windows; --seed draws others
            note: 117469 markers lie in 19 rules that stock blocks break too, and are not judged

    signoff run signoff/uoc_top.toml --only drc --seed 14
    PASS  drc          3 of 3 items passed, 1907 s
            note: 113699 markers lie in 19 rules that stock blocks break too, and are not judged

With the release sign-off's own draw, 705 window draws of the die's 1,173
(some windows may be drawn more than once) found no marker outside the
stock classes.

The slew ECO router's markers
-----------------------------

The markers that the slew ECO's router reports at the end of its rounds
(runs/top-32.rst) are those of its first call, which stops on DRT-1231. The
second call, in the same session, starts its first round with the same
count and ends its last round with it again::

        Completing 60% with 347 violations.
    [ERROR DRT-1231] Pin u_crossbar_0.ops_q\[27\]$_DFF_P_/SE does not have access point
    repair_slew: u_crossbar_0.ops_q\[27\]$_DFF_P_/SE has no access point; 41 wires removed around it, route 1 runs again
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 347 violations.
    ...
    [INFO DRT-0199]   Number of violations = 1681.
    ...
    [INFO DRT-0199]   Number of violations = 347.

The count at the stop equals the final count in every run that has the log:
328 in run top-30, 347 in runs top-32 and top-33, and 510 in run top-34.
The first call's markers therefore stay in the router's list through the
second call. That call's first round ended with 1,681 markers, and its
fourth round brought them down to the first call's count, which no later
round changed. This is why the
report's shorts are not in the final database, which sign-off's routing
check, LVS and OpenROAD's own checker find free of them. The flow still
writes that report, so it overstates the markers by the first call's count.

What was not run
----------------

- The sign-off command was not run on top-33's own folder, since its results
  are the same as top-32's.
- No change to the slew ECO was made for the stale markers. Opening the
  DRT-1231 pin before the first call would avoid them.
