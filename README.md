# Echinus-UOC

Echinus-UOC is the decoded-operation cache of a wide-issue core, with the
store-address page filter that keeps it coherent with retired stores and
snoops. Two fetch lookups a cycle each return a line of four 64-bit
operations, so the cache delivers eight operations a cycle when the lookups
fall in different banks. It is built as eight hardened bank partitions
(`uoc_bank`) under a top level (`uoc_top`), with 64 SRAM macros, in ASAP7 at
900 MHz.

![Routed top](doc/images/uoc_top_layout.png)

The routed `uoc_top` (509.760 x 223.904 um, run top-30): two rows of four
banks face a 57.312 um spine that carries the ports' logic, the crossbar and
the fill and store broadcasts. M5 and M6 are drawn in the spine and the
channels, M7 over the banks; the banks show as their abstracts.

## Release 1.1

Release 1.1 is the layout that `make signoff` built from commit 80e1537 in a
clean clone with an empty build folder (runs bank-31 and top-30,
runs/top-30.rst). It gave SIGNOFF PASS for `uoc_bank` (29 passed) and
`uoc_top` (30 passed, levels and record included), and every own check
inside the target passed: scan shift through every chain of both levels, the
Vt mix, the skew in a bank and across the levels, flat timing in func, shift
and bist at SS and FF, the power ratio, the four-state reset simulation and
the floorplan checks of both levels. The design is signed off on this
layout. No item is on the pending list (`signoff/pending`). The RTL is
frozen at commit 3799fcf (doc/plan.rst, RTL freeze).

The target did not run in one piece. Its first call was started on commit
6cc5f38 and stopped in the top's detailed routing, when the kernel ended the
router for memory taken by a second build beside it. The slew ECO's fix for
DRT-1231 (commit 80e1537) was then pulled into the clone, and a second call
of `make signoff` went on from the databases that the first had saved.
Nothing before the slew ECO differs between the two commits. A third call,
started in the same folder by mistake, was stopped, and the bank's sign-off
was run again on the bank GDS that it had rewritten. `signoff run
--release` gave SIGNOFF PASS on both levels of this build, and `make
handoff` (the rest of `make all`) wrote the pictures, IR maps and excerpts
in this repository from it.

A second build of the same flow (run top-29) gave the same bank database,
the same top databases byte for byte up to the clock tree, and at the final
stage the same DEF, Verilog and SPEF (time stamp aside). The top's
databases from global routing on differ in bytes only, in the numbering of
pin access points that the multi-threaded pin access adds during repair.
Two runs of that stage at one thread gave byte-identical databases, so the
flow after this release runs it at one thread (doc/plan.rst, Repeatable
builds); that flow has not yet been carried through a whole build.

After this release the bank's abstract writes each M6 supply strap as one
pin segment per M5 strap of its net, so that the top's IR analysis draws a
bank's current where the bank's grid takes it (run top-31, doc/plan.rst,
Power). On top-30's layout the top's worst drop then reads 1.14% on VDD and
0.96% on VSS, on the top's own cells, against the aim of 1.3%. The build of
that flow is run top-32.

Release 1.0 is commit 3729101 (layouts of runs bank-29 and top-20) and
stays buildable from that commit.

## Targets and results

Every figure below comes from the release build, run top-30 with its bank
(run bank-31), unless a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| whole build and sign-off | one `make signoff` from a clean checkout, aim 5 h | SIGNOFF PASS for both levels and every own check inside the target; two calls (see above), 2 h 56 min and 2 h 19 min | top-30 |
| repeat of a build | same databases | bank and top to the clock tree byte-identical; top's final DEF, Verilog and SPEF identical, its databases differ in access point numbering | top-29 against top-30 |
| setup at SS, bank | 1.111 ns, slack >= 0 | +21.4 ps, routed, every mode | bank-31, sign-off |
| hold at SS and FF, bank | slack >= 0 | +7.4 ps at FF | bank-31, sign-off |
| setup at SS, top | 1.111 ns, slack >= 0 | +19.3 ps, routed, after the Vt repair; flat +12.3 ps | top-30, sign-off and flat timing |
| hold at SS and FF, top | slack >= 0 | +3.8 ps at FF; flat +5.9 ps at FF, +24.7 ps at SS | top-30, sign-off and flat timing |
| throughput | 8 operations a cycle | 8 | bench test=fetch |
| fetch to decoded output | <= 7 cycles | 6 | bench test=fetch |
| filter hit to flush | <= 7 cycles | 5 | bench test=flush |
| fill rate into one bank | one a cycle | 1 | bench test=fills |
| bank size | about 22,000 cells | 20,225 at synthesis, 22,283 routed | bank-31 |
| top size | about 17,000 cells | 10,846 at synthesis, 23,977 routed, most of the growth buffers for the 100 um wire limit | top-30 |
| bank outline | 3:2 at 52% | 117.456 x 78.304 um, 52.4% at the start | bank-31 |
| top outline | two rows of four, channels <= 10 um | 509.76 x 223.904 um, spine 57.312 um, channels 9.984 um | top-30, floorplan check |
| SLVT share | <= 25% of cells | 0% bank, 2.08% top | bank-31, top-30 |
| skew across the levels | <= 100 ps | 39.7 ps at SS, 47.8 ps at FF | top-30, flat timing |
| static IR drop, bank | 0.8% a rail | 0.36% VDD, 0.27% VSS (2.51 and 1.90 mV at TT) | bank-31, sign-off |
| static IR drop, top | 1.6% a rail; aim 1.3% | 1.40% VDD (9.82 mV, bank 4's supply node), 1.40% VSS (9.80 mV, bank 0); the top's own cells at most 1.25% and 1.16%, the die-edge strips 0.70% and 0.88%; the 1.3% aim is missed | top-30, sign-off |
| static IR drop, bank and top added | 2.4% a rail | at most 1.762% VDD (bank 4) and 1.671% VSS (bank 0) | bank-31 and top-30, scripts/ir_combined.py |
| virus to fetch cell power | >= 1.5 | 3.332 for the whole cache, 3.038 in u_bank_0 alone | top-30, scripts/power_ratio.sh |
| slew, top | 0.32 ns | no pin over in any mode or corner | top-30, sign-off |
| scan chains | shift through every chain | bank 2 chains, top 16 x 1,798 to 1,800, on the routed netlists | scripts/scan_shift.sh, top-30 |
| four-state reset | no control output unknown after reset | pass | scripts/four_state_reset.sh, top-30 |
| DRC and LVS, bank | no class beyond a stock block's | clean; the deck ran on 36 of the bank's 96 windows | bank-31, sign-off |
| DRC and LVS, top | no class beyond a stock block's | clean, no routing marker; the deck ran on 235 of the die's 1,173 windows of 10 um, which is the command's method for a die of this size (36 windows or a fifth, whichever is more), and no further draw with `--seed` was run on this layout | top-30, sign-off |
| coverage | 90% lines and branches | pass | top-30, sign-off |
| mutants | 26 of 30, 14 of 20 control | pass (survivors 5, 95 and 104 listed in runs/top-30.rst) | top-30, sign-off |

Bench figures come from `signoff run signoff/uoc_top.toml --only bench`. Run
names are the records in `runs/`, and "sign-off" is the whole `signoff run`
of that level's configuration on that run's layout. Timing and IR figures
that involve the SRAMs are estimates, because the SRAM views are abstract and
typical only. IR drop is read at TT, 0.70 V, on the virus workload. The
per-rail IR maps of both levels are in doc/images, with a picture of the
top's supply grid at its south-west corner, and short timing excerpts of
every mode at SS and FF, for both levels and for flat timing, are in
runs/reports.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: bench on both levels, coverage and mutants, the bank flow to global placement, early constraint checks of both levels, four-state reset simulation and the floorplan check |
| `make model` | the Murphi models (outside CI) |
| `make bank-final`, `make top-final` | the flow of each level to GDS |
| `make top-eco` | the repair after routing: a slew ECO that routes only the nets it changed, a new extraction, LVT cells swapped to SLVT on the extracted wires, and the final stage again; its results are the top's final ones |
| `make own-checks-bank`, `make own-checks-top` | scan shift, Vt mix, skew, power ratio and floorplan check of the bank; four-state reset simulation, scan shift, Vt mix, flat timing and floorplan check of the top |
| `make signoff` | every level to GDS, the sign-off of both and the own checks, from an empty build folder: the bank's flow runs beside the top's synthesis, the bank's sign-off beside the top's flow, and the top's sign-off beside its own checks; logs of the side runs in build/logs |
| `make all` | `make signoff`, then `make handoff` on its layouts |
| `make handoff RUN=...` | power ratios of the bank and the whole cache, IR maps of both levels and their sum, timing excerpts and the hand-off views |
| `make views` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF per corner and SDC per mode of both levels, into build/views |
| `make ir-maps-bank IR_RUN=...`, `make ir-maps-top IR_RUN=...`, `make ir-combined IR_RUN=...` | per-rail IR maps from a power and ir run, and each bank's drop added to the top's |
| `make power-ratio`, `make power-ratio-cache` | virus to fetch cell power of one routed bank and of the whole cache |
| `make timing-excerpts-bank RUN=...`, `make timing-excerpts-top RUN=...` | timing excerpts in runs/reports |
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
