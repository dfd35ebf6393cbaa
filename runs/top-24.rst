top-24: repair ahead of the first route, with a last hold repair
================================================================

Run top-23 moved the global routing stage's first repair onto estimated
parasitics ahead of the first route, and ended at -16.4 ps of hold at FF.
This trial is top-23 with one more step at the end of the stage: hold
repair on the last routes, then an incremental route of the nets that
legalization moved. It ran from top-19's tree in its own flow variant,
beside runs top-25 and top-26.

Up to the last route it repeated top-23 exactly: the same 4,604 buffers
before the first route, 14 and 36 hold buffers, 1,087 buffers on the final
routes, and the same setup figures. The new step found the FF miss on one
endpoint and inserted a single hold buffer::

    [INFO RSZ-0046] Found 113 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.

=====================  ============  ============  ============  ============
figure                 top-19        top-21        top-23        top-24
=====================  ============  ============  ============  ============
stage time             2 h 9 min     2 h 5 min     1 h 39 min    1 h 15 min
setup WNS, SS          -56.0 ps      -40.4 ps      -116.4 ps     -116.4 ps
setup TNS, SS          -1112.1 ps    -1329.9 ps    -1059.0 ps    -1059.0 ps
hold WNS, FF           10.7 ps       6.5 ps        -16.4 ps      15.0 ps
hold WNS, SS           36.2 ps       35.7 ps       1.3 ps        38.0 ps
overflow               0             0             0             0
=====================  ============  ============  ============  ============

The stage time of top-24 is the shortest because fewer runs shared the
machine with it; top-23 did the same work in 1 h 39 min. Both took less than
the stage of top-19 and top-21, and the hold margin at the end is now the
largest of the four.

The worst setup paths differ in kind. In top-19 they run into bank 7 from
``u_lookup_1.head_valid``. In top-23 and top-24 the three worst start at
``scan_en``, into banks 0, 4 and 5. The flow times ``scan_en`` at the core
clock only so that its tree is built and sized (sign-off holds it by case
analysis in every mode), so these paths show a weaker ``scan_en`` tree on
the routes rather than a functional miss. The Vt repair after routing
reads the flow's constraints, though, and would work on them.

The stage was not routed in detail, so its effect on detailed routing, the
repair after routing and sign-off is not known. It is the best candidate
found so far for shortening the top's build, at about 50 minutes, and is
not yet part of the flow.
