# Echinus-UOC

Echinus-UOC is the decoded-operation cache of a wide-issue core, with the
store-address page filter that keeps it coherent with retired stores and
snoops. Two fetch lookups a cycle each return a line of four 64-bit
operations, so the cache delivers eight operations a cycle when the lookups
fall in different banks. It is built as eight hardened bank partitions
(`uoc_bank`) under a top level (`uoc_top`), with 64 SRAM macros, in ASAP7 at
900 MHz.

![Routed top](doc/images/uoc_top_layout.png)

The routed `uoc_top` (509.760 x 223.904 um, run top-20): two rows of four
banks face a 57.312 um spine that carries the ports' logic, the crossbar and
the fill and store broadcasts. M5 and M6 are drawn in the spine and the
channels, M7 over the banks; the banks show as their abstracts.

The design is signed off. One `make signoff` from a clean clone of commit
b494210, in an empty build folder on this machine, gave SIGNOFF PASS for
`uoc_bank` and for `uoc_top`, and the own checks passed: scan shift through
every chain of both levels, the Vt mix, the skew in a bank and across the
levels, flat timing in func, shift and bist at SS and FF, and the power
ratio. The four-state reset simulation and the floorplan checks of both
levels passed on the same checkout and build folder right after (run top-27,
runs/top-27.rst). The target took 3 h 1 min 45 s, inside the plan's aim of
five hours. Its sign-off figures equal those of runs bank-29 and top-20
(setup +14.9 ps at SS and hold +11.2 ps at FF at the top, 62.6 ps of skew
across the levels, SLVT 1.71%, power ratio 3.038), so the figures below hold
for it. The earlier databases were not at hand, so the layouts were not
compared byte for byte. No item is on the
pending list (`signoff/pending`).
The RTL is frozen at commit 3799fcf (doc/plan.rst, RTL freeze).

Release 1.0 is the state of these two layouts: `signoff run --release` gives
SIGNOFF PASS on both levels (runs bank-29 and top-20, flow and constraints of
commit 3131992, runs/top-20.rst), and the project's own checks pass on them.
The later commits up to b494210 changed only thread counts, the order of the
final steps and the extraction ahead of the ECO, and run top-27 rebuilt the
same layouts with them.

## Targets and results

Figures of the top come from run top-20 (the flow of commit 3131992) unless
a row names another run, and those of the bank from run bank-28, whose
layout run bank-29 rebuilt.

| target | limit | measured | run |
|---|---|---|---|
| whole build and sign-off | one `make signoff` from a clean checkout, aim 5 h | SIGNOFF PASS for both levels, own checks pass, 3 h 1 min 45 s | top-27 |
| setup at SS, bank | 1.111 ns, slack >= 0 | +21.4 ps, routed, every mode | bank-28, sign-off |
| hold at SS and FF, bank | slack >= 0 | +33.4 ps at SS, +7.4 ps at FF | bank-28, sign-off |
| setup at SS, top | 1.111 ns, slack >= 0 | +14.9 ps in func and bist, routed, after the Vt repair; flat +7.9 ps | top-20, sign-off and flat timing |
| hold at SS and FF, top | slack >= 0 | +11.2 ps at FF, +37.8 ps at SS; flat +6.5 ps at FF | top-20, sign-off and flat timing |
| throughput | 8 operations a cycle | 8.000 | bench test=fetch |
| fetch to decoded output | <= 7 cycles | 6 | bench test=fetch |
| filter hit to flush | <= 7 cycles | 5 | bench test=flush |
| fill rate into one bank | one a cycle | 1.000 | bench test=fills |
| bank size | about 22,000 cells | 20,225 at synthesis, 22,283 routed | bank-07, bank-28 |
| top size | about 17,000 cells | 10,854 at synthesis, 24,036 routed, most of the growth buffers for the 100 um wire limit | top-19, top-20 |
| bank outline | 3:2 at 52% | 117.456 x 78.304 um, 52.4% at the start | bank-23 |
| top outline | two rows of four, channels <= 10 um | 509.76 x 223.904 um, spine 57.312 um, channels 9.984 um | top-15 |
| SLVT share | <= 25% of cells | 0% bank, 1.71% top (411 of 24,036) | bank-28, top-20 |
| skew in the bank | <= 80 ps | 31.4 ps at SS, 28.0 ps at FF | bank-28 |
| skew across the levels | <= 100 ps | 62.6 ps at SS, 58.1 ps at FF | top-20, flat timing |
| port skew and clock pin slew, top | 55.6 ps, 60 ps at TT | 19.5 ps at SS, 25.6 ps at TT | top-20, sign-off |
| static IR drop, bank | 0.8% a rail | 0.359% VDD, 0.271% VSS (2.51 and 1.90 mV at TT) | bank-28, sign-off |
| static IR drop, top | 1.6% a rail | 1.403% VDD, 1.400% VSS (9.82 and 9.80 mV at TT); 1.60% and 1.77% in run top-19, before the ring supply stage | top-20, sign-off |
| static IR drop, bank and top added | 2.4% a rail | at most 1.76% VDD (bank 4) and 1.67% VSS (bank 0) | bank-29 and top-20, scripts/ir_combined.py |
| virus to fetch cell power | >= 1.5 | 3.33 for the whole cache (134.3 against 40.3 mW); 3.04 in u_bank_0 alone | bank-29 and top-20 netlists, bank-28 alone, scripts/power_ratio.sh |
| slew, top | 0.32 ns | no pin over in any mode or corner; 20 in run top-18 | top-20, sign-off |
| scan chains | shift through every chain | bank 2 x 1,675, top 16 x 1,798 to 1,800, both on the routed netlists | scripts/scan_shift.sh, bank-28 and top-20 |
| MBIST of the 64 macros | pass, and report a fault | passes through the TAP; an injected stuck-at bit in bank 5 is reported | bench test=mbist, RTL and gatesim |
| DRC and LVS, bank | no marker | clean | bank-28, sign-off |
| DRC and LVS, top | no marker | clean, and no routing marker | top-20, sign-off |
| coverage | 90% lines and branches | 100% lines, 100% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 control | top 29 and 18, bank 29 and 18 | sign-off mutants |

Bench figures come from `signoff run signoff/uoc_top.toml --only bench`. Run
names are the records in `runs/`, and "sign-off" is the whole `signoff run`
of that level's configuration on that run's layout. Timing and IR figures
that involve the SRAMs are estimates, because the SRAM views are abstract and
typical only. IR drop is read at TT, 0.70 V, on the virus workload. The
per-rail IR maps of both levels are in doc/images, and short timing excerpts
of every mode at SS and FF, for both levels and for flat timing, are in
runs/reports.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: bench on both levels, coverage and mutants, the bank flow to global placement, early constraint checks of both levels, four-state reset simulation and the floorplan check |
| `make model` | the Murphi models (outside CI) |
| `make bank-final`, `make top-final` | the flow of each level to GDS |
| `make top-eco` | the repair after routing: a slew ECO that routes only the nets it changed, a new extraction, LVT cells swapped to SLVT on the extracted wires, the ring's supply lines joined to the M8 mesh on free M7 tracks, and the final stage again; its results are the top's final ones |
| `make own-checks-bank`, `make own-checks-top` | scan shift, Vt mix, skew and power ratio of the bank; scan shift, Vt mix and flat timing of the top |
| `make signoff` | every level to GDS, the sign-off of both and the own checks, from an empty build folder: the bank's flow runs beside the top's synthesis, the bank's sign-off beside the top's flow, and the top's sign-off beside its own checks; logs of the side runs in build/logs |
| `make all` | `make signoff`, then `make handoff` on its layouts |
| `make handoff RUN=...` | power ratios of the bank and the whole cache, IR maps of both levels and their sum, timing excerpts and the hand-off views |
| `make views` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF per corner and SDC per mode of both levels, into build/views |
| `make ir-maps-bank IR_RUN=...`, `make ir-maps-top IR_RUN=...`, `make ir-combined IR_RUN=...` | per-rail IR maps from a power and ir run, and each bank's drop added to the top's |
| `make power-ratio`, `make power-ratio-cache` | virus to fetch cell power of one routed bank and of the whole cache |
| `make timing-excerpts-bank RUN=...`, `make timing-excerpts-top RUN=...` | timing excerpts in runs/reports |
| `make bank-image`, `make top-image` | layout pictures of the routed levels |

Tools: the installed `signoff` command, which is the project's sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3. `make model` also needs the Debian package rumur. Point `build/` at
a scratch folder before a long run.

## Documents

The implementation plan, the interface specification, the design review, the
integration notes and the note on the protocol models are in doc/, in
reStructuredText. runs/ holds the run tables of both levels, a record of each
run that decided something, the planted failures of the project's own checks
and, in runs/reports, the timing excerpts.
