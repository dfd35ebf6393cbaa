top-37: a buffer for the detoured clock net, keeping its stage
==============================================================

Run top-37 is the first trial of a clock ECO on run top-36's routed top, in
the same build folder (flow variant ``clk1`` of ``make top-eco``). Run
top-36 had failed its clk port register skew (75.0 ps against 55.6 ps),
hold at FF (-0.5 ps) and the skew across the levels (133.6 ps) on the
crossbar's registers.

Cause
-----

The registers' clock arrivals on run top-36's extraction at SS, grouped by
the third level of the centre group's tree, with the late derate::

    clkbuf_3_0__f_clknet_clk_group_tap_2   157 registers   mean 573.9 ps   max 583.2 ps
    clkbuf_3_1__f_clknet_clk_group_tap_2   122 registers   mean 637.9 ps   max 645.6 ps
    (every other branch of the top)                        mean 548 to 571 ps

The branch's buffer sits on the spine at (231.5, 86.1) um, and its nine leaf
buffers stand in the centre channel between banks 5 and 6, from y = 5 to
75 um, with the crossbar registers that drive the south port. The channel's
mouth at the spine is full, so the router took the net up to M6, down M7
over bank 5 to y = 12.5 um, east on M6 and up the channel on M5, about
160 um for 30 um between the buffer and its nearest leaf. The leaves at
the channel's top, which the wire reaches last, saw the clock 65 ps after
the branch buffer's output with 196 ps of slew, and their own delay rose
from about 35 to 58 ps. All of run top-36's tight hold endpoints and all 95
port registers over the skew limit are on this branch.

Trial
-----

The first form of flow/uoc_top/repair_clock.tcl moved the loads over
150 ps of slew (seven of the ten) behind a new BUFx24 at their centre, fed
by the old branch buffer, and routed the changed nets (26 min of detailed
routing beside a bank flow, no violation left). On the new extraction::

    clkbuf_3_1__f_clknet_clk_group_tap_2/Y   520.0 ps
    clk_split_0/A                            550.2 ps, slew 96.0 ps
    clk_split_0/Y                            600.1 ps
    clkbuf_leaf_50_clknet_clk_group_tap_2/A  602.7 ps, slew 30.8 ps
    registers behind clk_split_0             mean 638.9 ps, max 646.1 ps

The feed to the new buffer was routed round the same way, and the new stage
took the 50 ps that the short leaf nets gave back, so the registers came out
6 ps earlier, not 80. The run was stopped during the slew ECO that follows
the clock step. The next trial (run top-38) feeds the new buffer from the
net two levels up, so that the detour replaces a stage rather than adding
one.
