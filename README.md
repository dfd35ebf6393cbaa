# Echinus-UOC

Echinus-UOC is the decoded-operation cache of a wide-issue core, with the
store-address page filter that keeps it coherent with retired stores and
snoops. Two fetch lookups a cycle each return a line of four 64-bit
operations, so the cache delivers eight operations a cycle when the lookups
fall in different banks. It is built as eight hardened bank partitions
(`uoc_bank`) under a top level (`uoc_top`), with 64 SRAM macros, in ASAP7 at
900 MHz.

![Routed top](doc/images/uoc_top_layout.png)

The routed `uoc_top` (509.760 x 223.904 um, run top-41): two rows of four
banks face a 57.312 um spine that carries the ports' logic, the crossbar and
the fill and store broadcasts. M5 and M6 are drawn in the spine and the
channels, M7 over the banks; the banks show as their abstracts.

## Release 1.3

Release 1.3 changes the MBIST path of the test access port (doc/plan.rst,
Release 1.3). The instruction and the MBIST run bit load at the falling edge
of `tck` in Update-IR and Update-DR, as IEEE 1149.1 has it, so a tester may
stop `tck` low there. The fail bits that MBIST_STATUS reads come from
registers at the top that load when done rises and that neither a core
reset nor a start clears, so a status read around a core reset shows done 0
or the last run's fail bits. The MBIST control ignores the banks' done at
the edges after a start or a core reset at which the banks may still show
the done of an earlier run. The frozen RTL stays as it is: the change is
eco/tap/rtl.patch and eco/tap/bench.patch, applied by `make eco-source`
after release 1.2's patches, and the top is built from that copy.

Release 1.3 is a new run of the top rather than a second ECO. `make
signoff` builds the bank and the patched top from a clean checkout and signs
both off. The top's repair after routing now begins with a clock ECO
(flow/uoc_top/repair_clock.tcl, doc/plan.rst, Repair after routing), which
re-drives a clock net that the router detoured and delays the bank taps by
one buffer. Release 1.2's ECO stage and its configuration
(signoff/uoc_top_eco.toml) stay in the tree outside the build and CI, and
run at commit b3a38d3.

Release 1.3's layout is run top-41 (runs/top-41.rst), which one call of
`make signoff` of commit 0674c84 built in a clean clone with an empty build
folder in 5 h 11 min. The bank (run bank-35) and the top both give SIGNOFF
PASS, and every own check of both levels passes, flat timing across the
levels included. `signoff run --release` passes on both levels' layouts.
Release 1.2's top (run top-35, commit b3a38d3) was the last one signed off
before it.

## Release 1.2

Release 1.2 added a bank disable mask to the configuration packet (ops[15:8],
doc/interface.rst, Configuration packets), so that a core whose bank fails
MBIST in production test can run on the other seven banks. It was laid out
as an ECO on release 1.1's final top database (run top-35, runs/top-35.rst,
doc/plan.rst, Release 1.2): 90 cells added, none moved, 197 nets routed
again, SIGNOFF PASS for signoff/uoc_top_eco.toml and for its release run,
every own check passing, and the stage repeating byte for byte in a second
build. Its RTL and bench patches (eco/rtl.patch, eco/bench.patch) are part
of every later release's source. Its stage (`make top-bank-disable`,
flow/uoc_top/eco_bank_disable.tcl), sign-off and hand-off targets start
from release 1.1's final top, which the build no longer makes, so they run
at commit b3a38d3 and not from this checkout.

## Release 1.1

Release 1.1 is the layout that one call of `make signoff` built from commit
18cd173 in a clean clone with an empty build folder (runs bank-32 and top-32,
runs/top-32.rst). It ran in 5 h 8 min and gave SIGNOFF PASS for `uoc_bank`
(29 passed) and `uoc_top` (30 passed, levels and record included), and
every own check inside the target passed: scan shift through every chain of
both levels, the Vt mix, the skew in a bank and across the levels, flat
timing in func, shift and bist at SS and FF, the power ratio, the four-state
reset simulation and the floorplan checks of both levels. Release 1.1 was
signed off on this layout.
The RTL is frozen at commit 3799fcf (doc/plan.rst, RTL freeze). `signoff run
--release` gave SIGNOFF PASS on both levels of this build, and the targets of
`make handoff` (the rest of `make all`) wrote the pictures, IR maps and
excerpts in this repository from it.

This flow writes each M6 supply strap of the bank's abstract as one pin
segment per M5 strap of its net, so that the top's IR analysis draws a bank's
current where the bank's grid takes it (run top-31, doc/plan.rst, Power).
The top's worst drop is now 1.14% on VDD and 0.96% on VSS, on the top's
own cells, within the aim of 1.3%. The slew ECO's router ended its rounds
with 347 markers in its own report (328 in run top-30), which neither
sign-off nor OpenROAD's own checker finds in the final database. They are
the markers of its first call, which stops on a pin without access, carried
through the second call's rounds (runs/top-33.rst).

A second build of the same commit (run top-33, runs/top-33.rst) gave the
same bank and top databases byte for byte at every stage, the final ones
included, and the same SPEF and GDS but for the dates that their writers put
in (`make compare-builds`, doc/plan.rst, Repeatable builds). It was built
beside this one up to global routing, and finished from its saved global
routing database afterwards. `make handoff RUN=top-32` ran once more on this
build in one call and wrote the same excerpts and IR maps, byte for byte.

Hold is repaired before routing with 15 ps of margin, on the top's own
paths and, through the bank's fast view, on the paths that leave or enter a
bank. Routing takes about 10 ps of it, and the slew ECO repairs hold to 0 ps
(TOP_ECO_HOLD_MARGIN_PS), so the release's hold at FF is +4.1 ps on the
top's own paths and +5.9 ps flat, out of bank 7. A trial of the ECO at
15 ps on the same routed database (run top-34, not a release) added 57 hold
buffers and read +11.1 ps and +23.6 ps, with setup unchanged. Its DRC, IR
and release run were not run. The flow now names that margin and keeps it
at 0. Its ECO rebuilt release 1.1's final database byte for byte at 0, and
the trial's at 15 ps (runs/top-34.rst).

Release 1.0 is commit 3729101 (layouts of runs bank-29 and top-20) and
stays buildable from that commit. The layout of run top-30 (commit 80e1537)
was the first build of release 1.1, made in two calls of the target.

## Targets and results

Every figure below comes from release 1.3's build, run top-41 with its bank
(run bank-35), unless a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| whole build and sign-off | one `make signoff` from a clean checkout, aim 5 h | one call of 5 h 11 min, SIGNOFF PASS for `uoc_bank` (29 passed) and `uoc_top` (30 passed), every own check passing | top-41 |
| repeat of a build | same databases | the top's final netlist the same as run top-40's byte for byte; its databases differ in their bytes (built on another machine) and its slacks by under 1 ps, which leaves every top figure in this table as it was; the bank's database the same as bank-33's | top-41 against top-40 |
| setup at SS, bank | 1.111 ns, slack >= 0 | +21.4 ps, routed, every mode | bank-35, sign-off |
| hold at SS and FF, bank | slack >= 0 | +7.4 ps at FF | bank-35, sign-off |
| setup at SS, top | 1.111 ns, slack >= 0 | +19.2 ps, routed, after the Vt repair; flat +11.0 ps | top-41, sign-off and flat timing |
| hold at SS and FF, top | slack >= 0 | +0.8 ps at FF; flat +0.8 ps at FF, +23.3 ps at SS | top-41, sign-off and flat timing |
| throughput | 8 operations a cycle | 8 | bench test=fetch |
| fetch to decoded output | <= 7 cycles | 6 | bench test=fetch |
| filter hit to flush | <= 7 cycles | 5 | bench test=flush |
| fill rate into one bank | one a cycle | 1 | bench test=fills |
| bank size | about 22,000 cells | 20,225 at synthesis, 22,283 routed | bank-35 |
| top size | about 17,000 cells | 10,915 at synthesis, 24,420 routed, most of the growth buffers for the 100 um wire limit | top-41 |
| bank outline | 3:2 at 52% | 117.456 x 78.304 um, 52.4% at the start | bank-35 |
| top outline | two rows of four, channels <= 10 um | 509.76 x 223.904 um, spine 57.312 um, channels 9.984 um | top-41, floorplan check |
| SLVT share | <= 25% of cells | 0% bank, 1.31% top | bank-35, top-41 |
| skew in a bank | <= 80 ps | 31.4 ps at SS | bank-35, scripts/clock_skew.tcl |
| clk port register skew, top | 5% of the period (55.6 ps) from the mean | 29.7 ps at SS | top-41, sign-off |
| skew across the levels | <= 100 ps | 59.0 ps at SS, 42.0 ps at FF | top-41, flat timing |
| static IR drop, bank | 0.8% a rail | 0.36% VDD, 0.27% VSS (2.51 and 1.90 mV at TT) | bank-35, sign-off |
| static IR drop, top | 1.6% a rail; aim 1.3% | 1.11% VDD (7.77 mV) and 0.98% VSS (6.83 mV) | top-41, sign-off |
| static IR drop, bank and top added | 2.4% a rail | at most 1.469% VDD and 1.246% VSS, the bank's own worst drop added to the top's worst node, which is larger than every bank node | bank-35 and top-41, scripts/ir_combined.py |
| virus to fetch cell power | >= 1.5 | 3.292 for the whole cache, 3.038 in u_bank_0 alone | top-41 and bank-35, scripts/power_ratio.sh |
| slew, top | 0.32 ns | no pin over in any mode or corner, worst 0.313 ns | top-41, sign-off |
| scan chains | shift through every chain | bank 2 chains, top 16 chains of 28,800 scan flops in all, on the routed netlists | scripts/scan_shift.sh, top-41 |
| four-state reset | no control output unknown after reset | pass | scripts/four_state_reset.sh, top-41 |
| DRC and LVS, bank | no class beyond a stock block's | clean; the deck ran on 36 of the bank's 96 windows | bank-35, sign-off |
| DRC and LVS, top | no class beyond a stock block's | clean, no routing marker; the deck ran on 235 of the die's 1,173 windows of 10 um, the command's method for a die of this size | top-41, sign-off |
| coverage | 90% lines and branches | pass | top-41, sign-off |
| mutants | 85% of all, 70% of control | 29 of 30 caught, 18 of 20 control (survivors 5, 95 and 104) | top-41, sign-off |

Bench figures come from `signoff run signoff/uoc_top.toml --only bench`. Run
names are the records in `runs/`, and "sign-off" is the whole `signoff run`
of that level's configuration on that run's layout. Timing and IR figures
that involve the SRAMs are estimates, because the SRAM views are abstract and
typical only. IR drop is read at TT, 0.70 V, on the virus workload. The
per-rail IR maps of both levels are in doc/images, with a picture of the
top's supply grid at its south-west corner, and short timing excerpts of
every mode at SS and FF, for both levels and for flat timing, are in
runs/reports. The top's maps and excerpts come from run top-41. The bank's
come from run bank-32, whose figures are the same as bank-35's. The bank's
hand-off targets were not run on bank-35's database.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: bench on both levels (the top's on the patched copy), coverage and mutants of the top (signoff/uoc_top.toml, release 1.3), the bank flow to global placement, early constraint checks of both levels, four-state reset simulation and the floorplan check |
| `make model` | the Murphi models (outside CI) |
| `make bank-final`, `make top-final` | the flow of each level to GDS |
| `make top-eco` | the repair after routing: a clock ECO and a slew ECO, each routing only the nets it changed and followed by a new extraction, LVT cells swapped to SLVT on the extracted wires, and the final stage again; its results are the top's final ones |
| `make mbist-start-window` | how far ahead of the falling `tck` edge a `clk` edge can take a new MBIST run bit, on the routed top at SS and FF |
| `make own-checks-bank`, `make own-checks-top` | scan shift, Vt mix, skew, power ratio and floorplan check of the bank; four-state reset simulation, scan shift, Vt mix, flat timing and floorplan check of the top |
| `make signoff` | every level to GDS, the sign-off of both and the own checks, from an empty build folder: the bank's flow runs beside the top's synthesis, the bank's sign-off beside the top's flow, and the top's sign-off beside its own checks; logs of the side runs in build/logs |
| `make all` | `make signoff`, then `make handoff` on its layouts |
| `make eco-source` | release 1.2's and release 1.3's patches applied to a copy of the RTL, bench and model in build/eco/source, with its test cases; the top is built and tested from this copy |
| `make eco-synth`, `make top-bank-disable`, `make signoff-eco`, `make own-checks-eco`, `make handoff-eco` | release 1.2's ECO on release 1.1's final top, its sign-off, own checks and hand-off; they run at commit b3a38d3 |
| `make handoff RUN=...` | power ratios of the bank and the whole cache, IR maps of both levels and their sum, timing excerpts and the hand-off views |
| `make views` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF per corner and SDC per mode of both levels, into build/views |
| `make ir-maps-bank IR_RUN=...`, `make ir-maps-top IR_RUN=...`, `make ir-combined IR_RUN=...` | per-rail IR maps from a power and ir run, and each bank's drop added to the top's |
| `make power-ratio`, `make power-ratio-cache` | virus to fetch cell power of one routed bank and of the whole cache |
| `make timing-excerpts-bank RUN=...`, `make timing-excerpts-top RUN=...` | timing excerpts in runs/reports |
| `make compare-builds OTHER=... [COMPARE_ECO=1]` | each level's results in build/ against another build folder of the same commit, databases byte for byte, SPEF and GDS without their dates; with COMPARE_ECO the ECO's results too |
| `make bank-image`, `make top-image`, `make top-grid-image` | layout pictures of the routed levels, and of the top's supply grid at its south-west corner from the floorplan |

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
