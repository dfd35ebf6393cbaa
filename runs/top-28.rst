top-28: release check of release 1.0 on a second machine
=========================================================

Release 1.0 (commit 3729101) was built as a new user would build it: a clean
clone, an empty build folder and one ``make signoff`` on a second machine of
the same kind (15 cores). The target ended with exit status 0 after 3 h
24 min, with SIGNOFF PASS for uoc_bank (29 passed) and uoc_top (30 passed),
and every own check inside the target passed. Two more DRC draws of the
top's layout (``--only drc --seed 11`` and ``--seed 12``, 235 other windows
each) passed too.

The bank's figures equal those of run bank-28. The top's do not equal those
of runs top-20 and top-27, which the README then gave:

=================================  ===================  =====================
figure                             top-20, top-27       top-28
=================================  ===================  =====================
setup slack, SS, sign-off          +14.9 ps             +31.4 ps
hold slack, FF, sign-off           +11.2 ps             +6.3 ps
flat setup SS / hold FF            +7.9 / +6.5 ps       +22.7 / +0.3 ps
skew across the levels, SS / FF    62.6 / 58.1 ps       47.2 / 47.7 ps
cells, SLVT share                  24,036, 1.71%        23,934, 2.36%
cell area                          3,721.2 um2          3,708.6 um2
IR drop, VDD / VSS                 1.403 / 1.400%       1.403 / 1.400%
=================================  ===================  =====================

The flat hold figure is an input path, ``fetch0_addr[44]`` into
``u_lookup_0.skid_q[41]``.

Cause
-----

The two builds part at the top's global routing stage, as runs top-19 and
top-21 did, so each build of the same commit signs off its own layout. The
sign-off and the README then hold for one build only, and no ECO can be
laid on a database that cannot be built again. The ring supply stage of
run top-20 also stays a patch on the routed database.

What followed
-------------

- Every OpenROAD run of the top now has address space randomization turned
  off, and the global routing stage writes a digest of its database after
  each step, so that two builds can be compared step by step (run top-29).
- The die-edge strips' supply lines are joined to the mesh at the
  floorplan, and the ring supply stage has left the flow (run top-29).
- ``make signoff`` runs the four-state reset simulation and the floorplan
  checks of both levels.

The layouts of this run were not available here, so its databases were not
compared with any other build.
