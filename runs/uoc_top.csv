run,date,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,cell area um2,cells,notes
top-01,2026-12-20,synthesis,,,,,,1480.8,10831,"bank a black box; LVT only; early sign-off of the netlist passes sdc, constrained and exceptions in func, shift and bist"
top-02,2026-12-20,floorplan,,,,,,,,"dry run on a trial LEF of the bank made from the planned outline (not kept); bottom followpin left the die, core inset one row; pdngen drops M8 over a macro that it stacks to, bank straps joined by own V6/V7 stacks"
top-03,2026-12-20,global placement (stopped),,,,,,,,first run on the bank abstract (117.456 x 78.304 um); floorplan check passes; routability-driven placement read 48% of tiles overflowing and was stopped after 396 s
top-04,2026-12-20,placed (detailed placement and repair),-0.176,-80.69,-0.0002,,,2150.1,15873,flow SDC left test_mode free: worst path test_mode to the outputs through the reset bypass; read in func mode the worst is -0.096 (TNS -11.07) with all 522 misses in the fill port; SLVT 1.7%
top-05,2026-12-20,global placement,,,,,,,,fill port held in a region at the west end of the spine; detailed placement failed its region check (32 cells 3 nm over a region edge that was off the site grid)
top-06,2026-12-20,placed (detailed placement and repair),0.110,0.000,-0.0001,238637,,2101.4,15294,"fill port region on whole sites and rows; func SDC in the flow; worst path reset synchronizer to dec1_ops through the output gate; SLVT 0%; floorplan check passes; early sign-off passes lock, placement, constrained, exceptions; trial global route overflow 238637 (crossbar return at the spine centre)"
top-07,2026-12-20,placed (detailed placement and repair),0.004,0.000,-0.0004,242301,,2091.7,15204,"RTL of 05:44; flow SDC leaves scan_en free so repair buffers its 2,000 loads, and its tree is the flow's worst path; func +0.142, shift +0.952, bist +0.142 at SS; SLVT 4 cells; trial global route overflow 242301"
top-08,2026-12-20,global placement (trial),,,,257369,,,,trial RTL copy (not kept): crossbar reduced by floorplan column with kept hierarchy and regions; centre crossing 2082 to 1601 nets; trial route overflow 242301 to 257369 (M7 rose); detailed placement stopped on overlapping regions
top-09,2026-12-20,global placement (trial),,,,80588,,,,trials from top-07: placement density 0.35 leaves trial route overflow at 242786; spine 38.880 um (die 509.760 x 205.472) cuts it to 80588
top-10,2026-12-20,placed (detailed placement and repair),0.004,0.000,-0.0004,,,2091.7,15204,"clean rebuild of top-07 from an empty build folder with make -f mk/uoc_top.mk top-placed in 1005 s; identical figures; func +0.142, shift +0.952, bist +0.142 at SS; floorplan check passes on the floorplan and the placed database"
top-11,2026-12-20,global placement (trials),,,,15013,,,,"spine 51.168 um: overflow 17100 (M2/M4/M6 3872); with south pins at 0.384 um 19044; spine 57.312 um with south pins at 0.384 um 15013 (M2/M4/M6 838, M7 14134 in gcells of zero M7 capacity over the banks); spine set to 57.312 um"
top-12,2026-12-20,clock tree and repair,-0.273,,0.011,15718,,,16146,"57.312 um spine on the bank-28 abstract; placed flow SDC -194.9 ps (scan_en into the banks only), func +18.1 ps at SS after the tree; trunk offset +11.6 ps with one delay buffer; trial global route overflow 15718 (M7 14953)"
top-13,2026-12-20,sign-off,-0.041,-0.218,-0.009,15653,10,2443.4,18272,"own global route stage, 10 detailed rounds (10 markers at the bank 6 corner of the centre channel); signoff run: FAIL with crossings, routing, ir (VDD 11.1%, VSS 33.0%: spine straps not joined to the mesh), drc, lvs, slack, clocks, electrical open; flat timing setup -68.3 ps SS, hold -12.0 ps FF, skew across levels 102.7 ps; scan shift 16 chains pass; SLVT 0.54%"
top-14,2026-12-20,supply ECO,-0.041,-0.218,-0.009,,10,2443.4,18272,"5,635 V6/V7 stacks from the top M6 straps to the M8 mesh where no M7 signal shape is near; IR VDD 2.67%, VSS 2.09% (from 11.1% and 33.0%); shorts unchanged"
top-15,2026-12-20,sign-off,-0.034,-0.502,0.008,0,0,2492.9,18717,"rebuilt from the floorplan: bank rings and spine V6/V7 stacks in the grid, register groups on own trunk taps, global router with the banks' M6 obstructions as top obstructions (overflow 0 after 30 rounds); routing, lvs, drc and clocks clean; IR VDD 31.1%, VSS 36.9% in the rows between the banks and their rings; 349 slew pins; flat setup -132.3 ps into bank 3, skew across levels 88.3 ps SS, 91.3 ps FF; repair after routing stopped in its detailed route"
top-16,2026-12-20,sign-off of timing power ir and routing,-0.073,-3.952,-0.009,0,6,,,"no rows within 2.7 um of a bank's long edges; slew and capacitance repaired at global routing with 30% and 20% margins; IR VDD 1.406%, VSS 1.401% (pass); 49 slew pins; 6 routing markers at the fill port region's edge; fill port clock about 100 ps late on the global routes; flat setup -162.6 ps, hold -14.7 ps FF, skew across levels 115.0 ps; drc and lvs not run"
top-17,2026-12-21,sign-off,0.007,0,-0.0017,0,0,3441.7,22478,"rebuilt from detailed placement: trunk repeaters at most 50 um apart, fill port region dropped before legalization, no wire over 100 um at global routing (4,706 buffers); detailed route clean in 7 rounds; Vt repair after routing (59 cells to SLVT) reading the final SPEF; sign-off OPEN with slack (hold -1.7 ps FF, one input path) and electrical (13 slew pins) open; drc, lvs, routing, ir (VDD 1.40%, VSS 1.40%), clocks pass; flat setup -11.3 ps into bank 4, skew across levels 40.2 ps SS, 40.1 ps FF"
top-18,2026-12-21,sign-off,0.021,0,0.0084,0,0,3545.0,23005,"rebuilt from the tree of run top-17: bank views at 100 ps input transition, test_mode port buffer, input hold repaired 10 ps early in the flow, repaired nets routed incrementally and slew, capacitance and hold repaired again on the final global routes (312 buffers); detailed route clean in 9 rounds; Vt repair 72 cells; sign-off: slack passes in every mode, electrical open with 20 slew pins (worst 0.447 ns) at the crossbar; drc, lvs, routing, ir (VDD 1.40%, VSS 1.40%), clocks pass; flat timing passes in every mode, skew across levels 58.7 ps SS, 63.5 ps FF"
top-19,2026-12-21,sign-off,0.0149,0,0.0112,0,0,3721.2,24036,"first clean make signoff (bank-29 views), top flow run by hand in the clean build over two sessions; global route 2 h 9 min (4,989 + 535 buffers), no overflow, -56.0 ps; detailed route clean in 5 rounds (67 min); slew ECO split 20 detoured nets before repair_design (first ECO without the split left 10 slew pins), no marker, no slew pin after extraction; Vt repair 217 cells; sign-off FAIL on ir alone: VSS 1.77% (VDD 1.60%) along the south ring, whose VSS meets no M8 strap; slack, electrical, drc, lvs, routing, clocks, levels pass; flat timing passes in every mode, skew across levels 62.6 ps SS, 58.1 ps FF"
top-20,2026-12-22,sign-off,0.0149,0,0.0112,0,0,3721.2,24036,"ring supply stage on run top-19's routed database: V6/V7 stacks from the ring's M6 supply lines to M8 on free M7 tracks (2,858) and an M8 VSS strap in the south ring, no signal wire moved; sign-off PASS: IR VDD 1.403%, VSS 1.400% (from 1.60% and 1.77%), slack, electrical, drc, lvs, routing, clocks, levels and record pass; own checks pass: flat timing in every mode (setup +7.9 ps, hold +6.5 ps FF, skew across levels 62.6 ps SS, 58.1 ps FF), scan shift on 16 chains, Vt mix 1.71%"
top-21,2026-12-22,detailed route,,,,0,0,,,"top-19 tree and global routes rerun for time: detailed route at 14 threads byte-identical to 12 threads (64 min beside other runs); global routing stage 2 h 5 min, 62 min 45 s of it the first repair_design on routed parasitics; the stage does not repeat (4,990 buffers against 4,989; -40.4 ps / 6.5 ps against -56.0 / 10.7)"
top-22,2026-12-22,global route (stopped),,,,,,,,"first repair_design of the global routing stage on estimated parasitics inside an incremental routing window: repair 17 s (4,604 buffers, 3,884 long wires), but the incremental route of 14,995 nets had not ended after 28 min; stopped"
top-23,2026-12-22,global route,-0.1164,-1.0590,-0.0164,0,,,,"first repair_design and port buffer moved ahead of the first global route, on estimated parasitics: stage 1 h 39 min against 2 h 5 min, but 895 long wires and 164 slew misses left for the final repair (1,087 buffers) and hold -16.4 ps at FF at the stage end; not routed further"
top-25,2026-12-22,global route (stopped),,,,,,,,"global routing stage with GRT rip-up rounds set to 3 during the first repair: the first parasitics update after the route still took 6 min (now at the port buffer), and repair_design went at the pace of top-21 (2,112 nets in 25 min); stopped"
top-24,2026-12-22,global route,-0.1164,-1.0590,0.0150,0,,,,"top-23 with a last hold repair and incremental route: stage 1 h 15 min (less load than top-23), hold +15.0 ps FF, +38.0 ps SS, setup -116.4 ps on scan_en paths that only the flow times at the core clock; not routed in detail, not in the flow"
top-26,2026-12-22,slew ECO (crashed),,,,,,,,"slew ECO on top-19 with unchanged nets held as special wires: all held, 6 M2 shorts stay; nets near the changed ones free (9,206), route clean in 21 min against 55, then OpenROAD stopped on a corrupted heap; no database"
top-27,2026-12-22,sign-off,0.0149,0,0.0112,0,0,3721.2,,"one make signoff from a clean clone of b494210 on a new machine: SIGNOFF PASS both levels, own checks pass, 3 h 1 min 45 s; four-state reset and floorplan checks pass after it; figures equal top-20"
top-28,2026-12-22,sign-off,0.0314,0,0.0063,0,0,3708.6,23934,"release check of release 1.0 (commit 3729101) on a second machine: make signoff 3 h 24 min, SIGNOFF PASS both levels, own checks pass; top figures differ from top-20 and top-27 (flat hold +0.3 ps FF, skew across levels 47.2 ps SS), so the global routing stage did not repeat"
top-29,2026-12-23,final,,,,0,0,,,"second build of commit 6cc5f38 beside top-30: bank and top to the clock tree byte-identical; global routing stage at four threads agrees in content with top-30 (logs, guides, DEF, Verilog) but not in bytes (136 pin access points numbered otherwise); two runs at one thread byte-identical; slew ECO stopped on DRT-1231, fixed by removing the wires around the pin; final DEF, Verilog and SPEF equal top-30's"
top-30,2026-12-23,sign-off,0.0193,0,0.0038,0,0,3714.3,23977,"release 1.1: make signoff from a clean clone, in two calls (first ended by the kernel for memory in detailed routing); die-edge supply joined at the floorplan (2,473 stacks); SIGNOFF PASS both levels, all own checks pass incl. four-state reset and floorplan checks; IR 1.403%/1.400% at banks 4 and 0 (aim 1.3% missed), strips 0.70%/0.88%; flat setup +12.3 ps, hold +5.9 ps FF, skew across levels 39.7/47.8 ps; SLVT 2.08%"
top-31,2026-12-23,IR analysis,,,,,,,,"top-30 layout analysed again by sign-off's IR script: layers made ideal one group at a time (VDD bank nodes 0.71% with M8/M9 ideal, 0.61-0.82% with V6/M7/V7 ideal, 0.29-0.32% with M1-M6 ideal); with the bank abstract's M6 supply straps split at the bank's M5 crossings the bank nodes read 0.29-0.37% VDD, 0.27-0.34% VSS, and the worst nodes are top cells, 1.137% VDD and 0.961% VSS"
top-32,2026-12-23,sign-off,0.0200,0,0.0041,0,0,3714.3,23977,"release 1.1: one make signoff of commit 18cd173 from a clean clone, 5 h 8 min beside a second build; bank abstract's supply straps split at the bank's M5 crossings; SIGNOFF PASS both levels and all own checks; IR 1.137% VDD / 0.961% VSS on top cells (aim 1.3% met), bank nodes at most 0.372% / 0.338%, strips 0.47% / 0.50%; flat setup +12.3 ps, hold +5.9 ps FF, skew across levels 39.7/48.1 ps; SLVT 2.06%; global routing stage at one thread 1 h 42 min; release runs pass"
top-33,2026-12-23,final,,,,0,0,3714.3,23977,"second build of commit 18cd173: finished from its saved global routing database by make top-eco (67 min); every result the same as top-32's by scripts/compare_builds.py (final 6_final.odb 29e1f7f8 byte for byte, SPEF and GDS but for their dates); slew ECO router again 347 end-of-round markers"
top-34,2026-12-23,partial sign-off,0.0202,0,0.0111,0,,3720.1,24034,"trial: slew ECO with a 15 ps hold margin on top-33's routed database (57 hold buffers); sign-off placement, routing, LVS, parasitics, corners, slack, clocks and electrical pass; hold at FF +11.1 ps (was +4.1), flat hold out of the banks +23.6 ps (was +5.9), flat worst hold +6.5 ps inside the banks; ECO router's report 510 markers; DRC, IR and release run not run; not adopted in release 1.1"
top-35,2026-12-23,sign-off,0.0195,0,0.0033,0,0,3724.8,24067,"release 1.2: bank disable as an ECO on top-32's final database (make top-bank-disable, 46 min); 90 cells added (45 repeaters, 4 hold buffers), none moved, 197 nets routed again, router report 0 markers, release 1.1's slew ECO and Vt swap found nothing; SIGNOFF PASS uoc_top_eco (frozen, equiv, goals); own checks pass; flat setup +12.3, hold +6.0 ps FF; IR 1.138% VDD / 0.964% VSS; stage repeated byte for byte in top-33's folder; earlier trials failed on slew (SDFHx1 driving 480 um), a cell and net of one name, and nets without route guides"
top-36,2026-12-24,sign-off,0.0154,0,-0.0005,0,0,3758.2,,"release 1.3 (TAP update edge, fail-bit copy, done mask) as a new run of the top from the patched copy, commit 6d28430; flow 195 min, detailed route 25 min 0 violations; SIGNOFF FAIL: hold -0.5 ps FF on u_crossbar_0.ops_q[40], clk port skew 75.0 ps (limit 55.6) at crossbar registers, 8 slew pins (0.391 ns); flat skew 133.6 ps SS, setup -3.4, hold -4.4 ps; IR, DRC, LVS, equiv, bench, coverage, mutants pass; three earlier top flows stopped by review findings"
top-37,2026-12-24,clock ECO trial,,,,0,0,,,"trial on top-36's routed top: detoured crossbar clock net's loads over 150 ps split behind a new BUFx24 fed by the old driver; registers 6 ps earlier (638.9 ps mean with derate, was 637.9 to 645 ps), stopped in the slew ECO"
top-38,2026-12-24,partial sign-off,0.0162,0,0.0006,0,,,,"trial on top-36's routed top: detoured net's driver replaced by a buffer at its loads fed from two levels up; slack, clocks, electrical pass (port skew 29.5 ps); flat skew 83.2 ps SS pass, flat setup into banks -6.0 ps and hold out of banks -0.4 ps FF fail"
top-39,2026-12-24,sign-off,0.0192,0,0.0008,0,0,3749.9,24420,"trial on top-36's routed top: top-38's step plus one delay buffer ahead of each bank tap; every sign-off check passes but the record of the trial's name; own checks pass; flat skew 59.0/42.0 ps, flat setup +11.0, hold +0.8 ps; IR 1.11%/0.98%; SLVT 1.31%"
top-40,2026-12-24,sign-off,0.0192,0,0.0008,0,0,3749.9,24420,"release 1.3 from a clean clone: make signoff of commit 331776a to the routed top (3 h 43 min, databases equal to top-36 at every stage compared), stopped as the repair began; top-eco, sign-off and own checks of commit 6741f2b/2ba9361 in the same folder; final database byte-identical to top-39; SIGNOFF PASS uoc_top 29 and uoc_bank 29; own checks pass; flat skew 59.0/42.0 ps; IR 1.11%/0.98%, levels added 1.469%/1.246%; cache power ratio 3.292"
top-41,2026-12-25,sign-off,0.0192,0,0.0008,0,0,3749.9,24420,"release 1.3: one make signoff of commit 0674c84 from a clean clone, 5 h 11 min, exit 0; SIGNOFF PASS uoc_top 30 (record included) and uoc_bank 29; own checks pass; final netlist byte-identical to top-40, databases differ in bytes, slacks within 1 ps of top-40; flat setup +11.0, hold +0.8 FF/+23.3 SS, flat skew 59.0/42.0 ps; IR 1.11%/0.98%"
