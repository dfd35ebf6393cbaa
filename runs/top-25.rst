top-25: fewer rip-up rounds during the first repair (stopped)
=============================================================

Run top-21 found two slow steps after the first global route: a
legalization that moves no cell (7 min) and the first repair_design (63
min), both on routed parasitics. GRT keeps the 30 rounds of rip-up that the
stage gives its routes, so each update of the changed nets' routes during
repair might run them again. This trial ran the stage unchanged except for
``grt::set_congestion_iterations 3`` ahead of that legalization, from
top-19's tree in its own flow variant, with run top-24 beside it.

The legalization then took under a second, but the port buffer after it
took 6 min 17 s, where it had taken none: the first update of the routed
parasitics after the route costs those minutes, whichever command makes it.
repair_design went at much the pace of top-21, which ran on a busier
machine::

    nets repaired   top-21 (from its start)   top-25 (from its start)
    2,112 of 4,218  about 28 min              25 min 3 s

The rip-up rounds are not what makes the repair slow, so the trial was
stopped at that point, before the stage's end. It gave no layout and no
sign-off.
