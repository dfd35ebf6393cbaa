bank-22: trial sign-off of the first route
==========================================

The first route went through ``make bank-final`` (6_final.odb, DEF, SPEF
and GDS in 2 min 27 s) and then, to find what else the layout would fail
before the floorplan was rebuilt, through ``signoff run ... --only
layout,decks,timing`` into a scratch folder (8 min 43 s).

============  ======================================================
check         result
============  ======================================================
placement     pass
grid          pass
macros        pass
lvs           pass
drc           pass (17,860 markers in 13 classes that stock blocks show)
parasitics    pass
slack         pass, worst setup +19.9 ps at SS, worst hold +3.0 ps at FF
clocks        pass, skew 34.1 ps, clock-pin slew 37.7 ps at TT
electrical    pass
sdc           pass
constrained   pass
exceptions    pass
routing       fail, the two M4 markers of bank-21
power         pass, 47.9 mW
ir            fail, VDD 2.08% (14.6 mV), VSS 1.62% (11.4 mV), limit 0.8%
============  ======================================================

Timing was 16 ps worse in setup and 7 ps worse in hold than the flow's
last figures (+35.9 and +10.0 ps). The worst setup path runs from a store
address register through the filter compare to a filter entry's clock
gate enable. The worst hold path is ``fill_ops[92]`` into its register,
where sign-off's reference register for the port budgets differs from the
flow's. The margins are now 20 ps for setup and 15 ps for hold.

The drop peaks at the tag SRAMs. Sign-off adds the specification's SRAM
power to the Liberty view's own, so each tag SRAM drew 3.77 mW and each
data SRAM 5.58 mW, of which 2.43 mW is the fakeram view's internal power.
Over a 6.08 um tag SRAM the M5 grid had one strap of each net, and the
M5 to M6 via at the nearest crossing carried 3.8 mA.

Scratch IR runs of the same method on the same instance power, with the
SRAMs at the specification's power and their Liberty leakage (1.33 and
3.13 mW), and on the new floorplan of bank-23:

===============================  ============  ============
grid and SRAM power              VDD           VSS
===============================  ============  ============
M5 pairs every 5.376 um, kit     2.08%         1.62%
M5 pairs every 5.376 um, spec    0.73%         0.58%
M5 pairs every 2.688 um, kit     1.01%         0.76%
M5 pairs every 2.688 um, spec    0.36%         0.27%
===============================  ============  ============

pdn.tcl now puts an M5 pair every 56 tracks (2.688 um). The power views
that the plan calls for, without the fakeram internal power tables, are
written by ``make bank-sram-power`` (scripts/sram_power_lib.py) into
build/uoc_bank/views, for sign-off's [[macro]] entries.
