top-27: one make signoff from a clean checkout
==============================================

We cloned commit b494210 into an empty folder, linked an empty build folder
and ran ``make signoff`` once, uninterrupted, on a new machine of the same
kind (15 cores). It ended with exit status 0 after 3 h 1 min 45 s::

    SIGNOFF PASS uoc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uoc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: top sign-off exit 0 (build/logs/signoff_top.log), top own checks exit 0

The bank's own checks passed beside the top's flow (scan shift through both
chains of 1,675, SLVT 0.00%, skew in the bank at each corner, power ratio
3.038). The top's own checks passed beside its sign-off (scan shift, SLVT
1.71%, flat timing in func, shift and bist at SS and FF, skew across the
levels 62.6 ps at SS and 58.1 ps at FF). The target does not run the
four-state reset simulation or the floorplan checks, so they ran right
after on the same checkout and build folder::

    four-state reset: PASS
    check_floorplan: PASS
    check_top_floorplan: all 3506 checks passed

Step times
----------

The times come from the logs' time stamps. This machine ran each step about
twice as fast as the one of runs top-19 to top-26.

=================================================  ===========
step                                               time
=================================================  ===========
bank, synthesis to global routing                  10 min
bank, detailed routing (fourteen threads)          21 min 40 s
bank, final stage, views and skew report           about 5 min
top, floorplan to clock tree                       about 9 min
top, global routing stage                          64 min
top, detailed routing (fourteen threads)           20 min 34 s
top, repair after routing and final stage          about 28 min
top, sign-off beside its own checks                about 21 min
whole target                                       3 h 1 min 45 s
=================================================  ===========

Results
-------

The global routing stage repeated run top-19 exactly this time (4,989
buffers, -56.0 ps setup and +10.7 ps hold at FF on the flow's
parasitics). Detailed routing ended with no marker. The sign-off figures
equal those of runs bank-29 and top-20:

==========================  ============  ============
figure                      top-20        top-27
==========================  ============  ============
setup slack, SS             14.9 ps       14.9 ps
hold slack, FF              11.2 ps       11.2 ps
cell area                   3,721.2 um2   3,721.2 um2
skew across levels, SS      62.6 ps       62.6 ps
==========================  ============  ============

Not checked: the databases of top-20 were lost with the old machine, so the
layouts were not compared byte for byte. The top's DRC ran on 235 of 1,173
windows, as in every top sign-off. The mutant draw left control survivors 95
and 104 and survivor 5, and passed. The hand-off (``make all``) was not run
on this build.
