# Echinus-UOC

Echinus-UOC is the decoded-operation cache of a wide-issue core, with the
store-address page filter that keeps it coherent with retired stores and
snoops. Two fetch lookups a cycle each return a line of four 64-bit
operations. It is built as eight hardened bank partitions (`uoc_bank`) under a
top level (`uoc_top`), with 64 SRAM macros, in ASAP7 at 900 MHz.

The design is not signed off. The open items stand in `signoff/pending` with
their figures.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.111 ns at SS | not yet measured | |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants, bank flow to global placement, early constraint checks, own checks |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off |

Tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout and Python 3. `make model` also needs the Debian package rumur.
Point `build/` at a scratch folder before a long run.

## Documents

- doc/plan.rst: the implementation plan, floorplan, clocking and budgets
- doc/interface.rst: ports, registers and cycle behaviour
- doc/design_review.rst: review findings and their fixes
- doc/models.rst: the protocol models
- runs/: the run table and run records
