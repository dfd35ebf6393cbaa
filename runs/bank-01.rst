bank-01: first synthesis of uoc_bank
====================================

We synthesized the bank with ``make bank-synth`` (Yosys with the slang
front end, ABC at SS with a 1,111 ps target, LVT only, 12 filter entries).

============================  =========
figure                        value
============================  =========
standard cells                17,147
flops (DFFHQNx1)              2,884
buffers (BUFx2 to BUFx12f)    2,088
clock gates (ICGx2)           28
tie cells                     1
logic cells                   12,146
cell area                     2,341.7 um2
SRAMs (Liberty area)          1,623.2 um2
============================  =========

An ideal-clock STA of the netlist in func mode at SS, with the derates and
port budgets of the constraints, gave a worst slack of +167.8 ps on the
output ``mbist_done``. No register-to-register path was worse.

Outline
-------

Counting each flop at the area of its SDFHx1 twin (0.3645 against
0.2916 um2) raises the cells to 2,551.9 um2. The SRAMs take 1,717.0 um2 by
their LEF outlines, so 4,268.9 um2 at 52% needs 8,209 um2, which is
110.97 x 73.98 um at 3:2. We fixed the outline at 110.928 x 73.952 um.
The plan's estimate (120.5 x 80.5 um) carried 3,200 flops and 500 hold
buffers.
