#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
WORK=build/power_ratio
RESULTS=build/uoc_bank/results/asap7/uoc_bank/base
BANK_RESULTS=$WORK/bank
SCOPE=uoc_top_tb.dut.u_bank_0
HIGH_TEST=${POWER_HIGH_TEST:-virus}
LOW_TEST=${POWER_LOW_TEST:-fetch}
LIMIT=1.5
MIN_ANNOTATED_PCT=95

# With --reuse the VCDs already in the work area are measured again.
REUSE=0
[[ ${1:-} == --reuse ]] && REUSE=1

fail() {
  echo "POWER RATIO FAIL: $*" >&2
  exit 1
}

mkdir -p "$WORK"
for file in "$RESULTS/6_final.v" "$RESULTS/6_final.odb" "$RESULTS/6_final.spef" \
    constraints/uoc_bank_func.sdc designs/uoc_top.json; do
  [[ -f $file ]] || fail "$file is missing"
done

# The simulated netlist and the measured database must be the same build, so
# the bank's results are copied before the simulation, and a reused VCD is
# only measured against its own copy.
if (( ! REUSE )); then
  rm -rf "$BANK_RESULTS"
  mkdir -p "$BANK_RESULTS"
  cp "$RESULTS/6_final.v" "$RESULTS/6_final.odb" "$RESULTS/6_final.spef" "$BANK_RESULTS/"
fi
[[ -f $BANK_RESULTS/6_final.odb ]] || fail "$BANK_RESULTS holds no copy of the bank's database"

# GATE-LEVEL BENCH
# Every bank is the routed netlist, so the nets in the VCD of u_bank_0 are the
# nets of the database one for one.
if (( ! REUSE )); then
  python3 scripts/power_ratio_cells.py "$BANK_RESULTS/6_final.v" "$FLOW_HOME/platforms/asap7/verilog/stdcell" \
    "$WORK/cells.sv" || fail "no cell models"
  mapfile -t rtl < <(python3 -c '
import json
design = json.load(open("designs/uoc_top.json"))
for name in design["files"]:
    if not name.startswith("rtl/uoc_bank"):
        print(name)
for name in design["bench"]["files"]:
    print(name)
') || fail "designs/uoc_top.json can't be read"

  rm -rf "$WORK/obj"
  verilator --cc --exe --build -j 4 --timing --timescale 1ns/1ps --trace-vcd --trace-underscore \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --x-assign 0 --x-initial 0 --output-split 20000 --output-split-cfuncs 2000 \
    --top-module uoc_top_tb --prefix Vbench --Mdir "$WORK/obj" -o bench \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
    -Irtl tb/sram/fakeram_32x46.sv tb/sram/fakeram7_128x64.sv "$WORK/cells.sv" \
    "$BANK_RESULTS/6_final.v" "${rtl[@]}" scripts/power_ratio_trace.cpp \
    > "$WORK/build.log" 2>&1 || fail "the gate-level bench does not build, see $WORK/build.log"
fi

# WINDOWS AND ACTIVITY
# A first run finds the measured window, which is counted in cycles, and a
# second one dumps u_bank_0 over exactly that window.
simulate() {
  local test=$1
  local log=$WORK/$test.window.log
  "$WORK/obj/bench" "+test=$test" > "$log" 2>&1 || fail "test=$test did not finish, see $log"
  grep -q "BENCH PASS" "$log" || fail "test=$test did not pass on the gate-level banks, see $log"
  local start end
  start=$(awk '/^FIGURE window_start_ns/ {print $3}' "$log")
  end=$(awk '/^FIGURE window_end_ns/ {print $3}' "$log")
  [[ -n $start && -n $end ]] || fail "test=$test printed no measured window"

  log=$WORK/$test.trace.log
  rm -f "$WORK/$test.vcd"
  POWER_VCD=$WORK/$test.vcd POWER_SCOPE=TOP.$SCOPE POWER_WINDOW_START_NS=$start POWER_WINDOW_END_NS=$end \
    "$WORK/obj/bench" "+test=$test" > "$log" 2>&1 || fail "test=$test was not traced over $start to $end ns, see $log"
  grep -q "BENCH PASS" "$log" || fail "the traced run of test=$test did not pass, see $log"
  echo "$test: window $start to $end ns"
}

if (( ! REUSE )); then
  simulate "$HIGH_TEST" &
  high_job=$!
  simulate "$LOW_TEST" &
  low_job=$!
  wait $high_job || fail "simulation of test=$HIGH_TEST"
  wait $low_job || fail "simulation of test=$LOW_TEST"
fi

# POWER
measure() {
  local test=$1
  [[ -s $WORK/$test.vcd ]] || fail "$WORK/$test.vcd is missing"
  POWER_VCD=$WORK/$test.vcd POWER_SCOPE=TOP/${SCOPE//./\/} POWER_RESULTS=$BANK_RESULTS FLOW_HOME=$FLOW_HOME \
    openroad -no_splash -no_init -threads 1 -exit scripts/power_ratio.tcl > "$WORK/$test.power.log" 2>&1 \
    || fail "power of test=$test, see $WORK/$test.power.log"
}

measure "$HIGH_TEST" &
high_job=$!
measure "$LOW_TEST" &
low_job=$!
wait $high_job || fail "measurement of test=$HIGH_TEST"
wait $low_job || fail "measurement of test=$LOW_TEST"

# RATIO
declare -A figures
for test in "$HIGH_TEST" "$LOW_TEST"; do
  for key in cell_mw sequential_mw combinational_mw clock_mw macro_mw annotated_pct; do
    value=$(awk -v key=$key '$1 == "POWER" && $2 == key {print $3}' "$WORK/$test.power.log")
    [[ -n $value ]] || fail "no $key figure for test=$test in $WORK/$test.power.log"
    figures[$test.$key]=$value
  done
  printf '%-6s cell %s mW (sequential %s, combinational %s, clock %s), macros %s mW left out, %s%% of nets annotated\n' \
    "$test" "${figures[$test.cell_mw]}" "${figures[$test.sequential_mw]}" "${figures[$test.combinational_mw]}" \
    "${figures[$test.clock_mw]}" "${figures[$test.macro_mw]}" "${figures[$test.annotated_pct]}"
done

# Nets left at default activity would make the ratio a guess.
for test in "$HIGH_TEST" "$LOW_TEST"; do
  share=${figures[$test.annotated_pct]}
  awk -v share="$share" -v least=$MIN_ANNOTATED_PCT 'BEGIN {exit !(share >= least)}' \
    || fail "only $share% of the nets of test=$test have VCD activity, at least $MIN_ANNOTATED_PCT% are needed"
done

high=${figures[$HIGH_TEST.cell_mw]}
low=${figures[$LOW_TEST.cell_mw]}
python3 - "$high" "$low" "$LIMIT" "$HIGH_TEST" "$LOW_TEST" <<'EOF' || exit 1
import sys
high, low, limit = (float(value) for value in sys.argv[1:4])
if low <= 0.0:
    print(f"POWER RATIO FAIL: test={sys.argv[5]} measured no cell power")
    sys.exit(1)
ratio = high / low
verdict = "PASS" if ratio >= limit else "FAIL"
print(f"POWER RATIO {verdict}: {sys.argv[4]}/{sys.argv[5]} cell power of u_bank_0 {ratio:.3f}, limit {limit}")
sys.exit(0 if ratio >= limit else 1)
EOF
