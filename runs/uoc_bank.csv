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
