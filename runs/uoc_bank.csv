run,date,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,cell area um2,cells,notes
bank-01,2026-12-20,synthesis,0.168,0.000,,,,2341.7,17147,"12 filter entries; 2884 flops, 2088 buffers, 28 clock gates, 12146 logic cells; slack from an ideal-clock STA of the netlist in func mode at SS; first outline 110.928 x 73.952 um"
bank-02,2026-12-20,floorplan (failed),,,,,,,,"scan_swap stopped on escaped instance names (invalid command name NULL)"
bank-03,2026-12-20,floorplan,,,,,,2551.9,17146,"PDN-0195 on the bottom rail with the core on the die edge; core moved up one row"
bank-04,2026-12-20,detailed placement and repair,0.000,0.000,-0.013,,,,16933,"flow constraints +0.2 ps (scan_en to SE); func at SS +108.9 ps; hold at FF with ideal clocks; SLVT 13; M5 and M6 straps off their tracks"
bank-05,2026-12-20,detailed placement and repair,0.006,0.000,-0.012,,,2552.7,16916,"straps centred on tracks; SLVT 19; check_floorplan passed"
bank-06,2026-12-20,global placement,,,,,,,,"clean checkout, 4 min 18 s; RTL now with 16 filter entries; check_floorplan failed at 58.8% utilization; signoff --early failed sdc for want of [[timing.port]]"
bank-07,2026-12-20,synthesis,,,,,,2820.9,20225,"16 filter entries; 3350 flops, 2259 buffers, 36 clock gates, 14579 logic cells; outline 117.456 x 78.304 um"
bank-08,2026-12-20,detailed placement and repair,0.009,0.000,-0.013,0,,,19919,"func at SS +94.8 ps; SLVT 38; trial global route 37% usage; rails and M5 straps 5 to 19 nm past the die top (GRT-0041)"
bank-09,2026-12-20,detailed placement and repair,0.000,0.000,-0.006,0,,3071.9,19973,"row height clear at the top edge; func at SS +70.4 ps; SLVT 29; scan_en to SE at -54.9 ps after the trial global route"
bank-10,2026-12-20,detailed placement (failed),,,,,,,,"half-density strips beside the SRAM pin edges; DPL-0004 on 511 end caps inside them, DPL-0033"
bank-11,2026-12-20,detailed placement and repair,0.001,0.000,-0.007,0,,3079.3,20068,"strips removed after global placement; pin strips 8 to 19% full; func at SS +75.6 ps; SLVT 2; flow still on the SDC copied at synthesis"
bank-12,2026-12-20,detailed placement and repair,0.078,0.000,-0.007,0,,3064.9,19950,"committed SDC reloaded before the floorplan; scan_en at the clock edge in the flow; func at SS +78.5 ps, +78.4 ps on trial global-route parasitics; SLVT 0; views written"
bank-13,2026-12-20,global placement,,,,,,,,"clean checkout: make bank-place from an empty build in 6 min 20 s, exit 0; check_floorplan passed; signoff --early with the committed configuration failed sdc for want of [[timing.port]]"
bank-14,2026-12-20,detailed placement and repair,0.078,0.000,-0.007,,,3064.9,19950,"bank-12 repeated with the final scripts: same figures; check_floorplan passed; signoff --early with the proposed entries: SIGNOFF PARTIAL, all five checks passed"
bank-15,2026-12-20,clock tree (failed),0.056,0.000,-0.050,,,3250.8,20519,"hold repair stopped at RSZ-0060 after 4324 buffers (margin 20 ps); SRAM clocks hung on leaves overloaded the pin-edge leaf; before repair, func budgets at SS"
bank-16,2026-12-20,clock tree (failed),,,,,,,,"SRAM clock buffers by insert_buffer stopped with EST-0104 in the flow; now made with odb"
bank-17,2026-12-20,clock tree and repair,0.060,0.000,0.007,,,3429.3,22949,"SRAMs on own BUFx12 fed from the register tree; hold margin 10 ps; 2422 BUFx2 hold buffers"
bank-18,2026-12-20,clock tree and repair,0.043,0.000,0.008,,,3360.3,21581,"HB4xp67 freed for hold repair: 1054 hold buffers; 91 SLVT dummy loads from the tree builder"
bank-19,2026-12-20,clock tree and repair,0.044,0.000,0.008,,,3372.1,21578,"SLVT barred during the tree: 0 SLVT; skew 28.4/24.9/23.6 ps at SS/TT/FF (placement estimates), clock-pin slew 41.1 ps at TT"
bank-20,2026-12-20,global route,0.036,0.000,0.010,0,,3382.6,21711,"38.5% usage, M2 51.2%; 131 BUFx2 hold buffers on global-route parasitics"
bank-21,2026-12-20,detailed route,,,,0,2,,,"52 min; 2 M4 spacing markers stuck for 60 iterations at the lowest pin of the upper data SRAMs, which abutted the lower ones"
bank-22,2026-12-20,trial sign-off of bank-21,0.020,0.000,0.003,0,2,3382.6,21711,"final stage and GDS; signoff --only layout,decks,timing: routing and ir fail (VDD 2.08%, VSS 1.62% against 0.8%), all else passes; slack is sign-off's"
bank-23,2026-12-20,detailed placement and repair,0.120,0.000,-0.008,,,,19997,"floorplan again: 0.072 um between stacked SRAMs, M5 pairs every 2.688 um, margins 15 ps hold and 20 ps setup; check_floorplan passed"
bank-24,2026-12-20,clock tree and repair,0.027,0.000,0.011,,,3424.5,22136,"1570 hold buffers (HB4xp67); 0 SLVT"
bank-25,2026-12-20,global route,0.024,0.000,0.015,0,,3435.2,22283,"M2 54.8%, M5 20.3%; 147 BUFx2 hold buffers"
bank-26,2026-12-20,final (GDS),0.022,0.000,0.008,0,0,3435.2,22283,"detailed route 50 min 49 s, 8 iterations, 0 markers; slack from the final report; skew 31.4/28.8/28.0 ps at SS/TT/FF extracted; clock-pin slew 49.6 ps at TT; 0 SLVT; views written"
bank-27,2026-12-20,sign-off,0.021,0.000,0.007,0,0,3435.2,22283,"signoff run, 11 min 27 s: FAIL; real failures ir drop/VDD 1.013% (7.09 mV, kit SRAM internal power counted) and mutants 25 of 30; six stale pending rows; with the SRAM power views of bank-sram-power in a scratch configuration, ir 0.36%/0.27%"
bank-28,2026-12-20,sign-off,0.021,0.000,0.007,0,0,3435.2,22283,"clean rebuild from the checkout, figures as bank-26; signoff run --record: SIGNOFF PASS, 14 min 21 s on 6 cores; ir 0.359%/0.271% at TT on the virus workload; mutants 29/30, control 18/20; skew 31.4 ps at SS, mean register arrival 231.0 ps"
bank-29,2026-12-21,sign-off,0.021,0.000,0.007,0,0,3435.2,22283,"first clean make signoff (commit 405d614), new machine: layout as bank-28; signoff run: SIGNOFF PASS, record compared; detailed route 95 min 27 s at 8 threads; own checks pass; power ratio 3.038"
bank-30,2026-12-22,detailed route,0.021,0.000,0.007,0,0,3435.2,22283,"bank-29 global routes routed again at 14 threads: database byte-identical to bank-29, 45 min 41 s against 95 min 27 s"
bank-31,2026-12-23,sign-off,0.021,0.000,0.007,0,0,3435.2,22283,"bank of release 1.1 (make signoff of run top-30): database byte-identical to the second build's (run top-29); signoff run on the final GDS: SIGNOFF PASS, 10 min at eight jobs; own checks pass incl. check_floorplan; figures as bank-28"
bank-32,2026-12-23,sign-off,0.021,0.000,0.007,0,0,3435.2,22283,"bank of release 1.1 (make signoff of run top-32): database byte-identical to bank-31 and to the second build's (top-33); abstract's M6 supply straps written as 528 VDD and 572 VSS pin segments; SIGNOFF PASS, release run PASS; own checks pass; figures as bank-31"
bank-33,2026-12-24,sign-off,0.021,0.000,0.007,0,0,3435.2,22283,"release 1.3's bank (make signoff of commit aaa0679 from a clean clone), 43 min; bank RTL and flow as release 1.1; SIGNOFF PASS 29; own checks pass; power ratio 3.038; figures as bank-32, database bytes differ from 6ca163a3 (built again on this machine)"
bank-34,2026-12-24,sign-off,0.021,0.000,0.007,0,0,3435.2,22283,"bank of run top-40 (make signoff of commit 331776a from a clean clone); database byte-identical to release 1.1's (sha1 6ca163a3); SIGNOFF PASS 29; own checks pass; power ratio 3.038; figures as bank-32"
bank-35,2026-12-25,sign-off,0.021,0.000,0.007,0,0,3435.2,22283,"bank of run top-41 (one make signoff of commit 0674c84 from a clean clone); database byte-identical to bank-33's (sha1 6fb696a7); SIGNOFF PASS 29, record included; release run PASS; own checks pass; power ratio 3.038; figures as bank-32"
