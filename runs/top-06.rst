top-06: placed top meets setup; the crossbar return overflows the spine
=======================================================================

With the fill port held at the west end of the spine (an inclusive region
on whole sites and rows, 24.3 x 26.2 um) and the func constraints in the
flow, placement and repair closed setup at SS with ideal clocks and needed
no SLVT cell.

==================================  ================  ================
figure                              top-04            top-06
==================================  ================  ================
setup WNS at SS, func (ps)          -95.9             +109.9
setup TNS at SS, func (ns)          -11.07            0
hold WNS at FF (ps)                 -0.2              -0.1
cells / cell area (um2)             15,873 / 2,150.1  15,294 / 2,101.4
SLVT share                          1.7%              0%
standard-cell use of the free area  (not read)        9.5%
==================================  ================  ================

The worst path now runs from the reset synchronizer's second stage through
the output gate that clears dec1_ops while reset is low (+109.9 ps). The
fill port's worst is +127.5 ps, the bank request pins +232.9 ps.

The bank abstract's clock-to-output arcs read -175 ps at the top with ideal
clocks (u_bank_3/rsp_ops[121]). The abstract was written before the bank's
clock tree: its clk pin carries 750 fF and a max_clock_tree_path of 315 ps,
which the timer subtracts. Paths out of the banks are therefore about 300 ps
optimistic until the abstract comes from the bank's clock tree. The crossbar
paths keep over 500 ps even after that correction.

A trial global route of this placement (M2 to M7, the flow's 0.25 layer
adjustment, three overflow iterations, not part of the flow) shows the real
problem::

    Layer     Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M4         647344    380868     58.84%      10 /  1 /  61993
    M6         536884    329988     61.46%      14 /  2 /  88143
    M7         885115    121627     13.74%       2 /  7 /  53685
    Total     4202947   1547192     36.81%      41 / 23 / 238637

Horizontal overflow peaks between x = 200 and 350 um, and the nets named in
the overflowed tiles are mostly the banks' rsp_ops. Counting nets whose pins
straddle a vertical line gives 2,048 at the die centre (x = 241 um) against
about 1,150 at x = 120 um. The crossbar ORs the eight banks in bank order,
which synthesis balances as the north row (banks 0 to 3) against the south
row (4 to 7). Each OR node then gathers banks from both ends of the die, so
all 2,048 response bits travel to the centre. The spine and the reserved M6
bands offer about 1,800 to 2,300 horizontal tracks there.
