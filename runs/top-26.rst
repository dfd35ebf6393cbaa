top-26: the slew ECO's detailed routing with the other wires held (crashed)
===========================================================================

The slew ECO (flow/uoc_top/repair_slew.tcl) changes 28 nets of the routed
top, but its detailed_route works over the whole die: in run top-19 it took
55 minutes, of which the first two rounds took 27 and 25, and it reported
496 markers after the first round on a database that had none. This trial
repeated the ECO on top-19's routed database (the input of top-20's ECO) in
a flow variant of its own, with one change ahead of detailed_route: every
routed net that the repair left alone was made special, its wire copied
into special wire shapes and its guides cleared, so that the router would
treat it as fixed and route only the changed nets. The special shapes were
to be removed again after the route.

With every other net held (26,634 nets, 659,854 shapes, copied in 8 s),
the router took about 5 minutes over its first rounds, but six M2 shorts
stayed from round to round, since a held wire cannot move::

    [INFO DRT-0199]   Number of violations = 6.
    Viol/Layer          M2
    Short                6

With the nets whose pins lie within 5 um of a changed net's pins left free
(9,206 nets free, 17,428 held), it ended clean after 21 min 16 s::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

and OpenROAD then stopped on a corrupted heap (``corrupted size vs.
prev_size in fastbins``, signal 6) before the special shapes were removed,
so no database was written. Making routed nets special in the same session
as the router is not safe in this version. Two routes remain: the same
holding in a scratch session read from the DEF, with the changed nets'
wires carried back into the database, or a tighter free zone, since the
pin boxes of the crossbar's long nets freed a third of the die. Neither was
tried. The flow's ECO is unchanged.
