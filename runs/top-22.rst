top-22: first repair on estimated parasitics, routed incrementally (stopped)
============================================================================

Run top-21 found that the global routing stage spends 63 of its 125 minutes
in the first repair_design, because that repair uses the parasitics of the
global routes and routes each net that it changes again as it goes. This
trial kept the stage's script and changed the first repair alone: after the
first route, an incremental routing window was opened, the parasitics were
estimated from placement, the port buffer and repair_design ran on those
estimates, the cells were legalized and the window was closed, so that the
changed nets would be routed once, together.

On estimated parasitics, the legalization ahead of the port buffer took no
time (7 min in top-21), and repair_design took 17 s::

    [INFO RSZ-0034] Found 258 slew violations.
    [INFO RSZ-0037] Found 3884 long wires.
    [INFO RSZ-0038] Inserted 4604 buffers in 3929 nets.

against 623 slew misses, 4,169 long wires and 4,990 buffers on the routed
parasitics, so the estimates find most of the long wires that the routes
show.

Closing the window then rerouted 14,995 nets (``GRT-0009``), and had not
finished after 28 minutes, more than two full routes of the die take. The
trial was stopped there, since the route was set to cost more than the
repair that it replaced. An incremental route pays for each net that it
rips up, while the full route of the first pass orders all nets at once.
Run top-23 puts the repair ahead of the first route instead. No figures
past the repair exist for this trial.
