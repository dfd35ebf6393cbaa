#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BANK_SOURCE=${POWER_BANK_RESULTS:-build/uoc_bank/results/asap7/uoc_bank/base}
TOP_SOURCE=${POWER_TOP_RESULTS:-}
HIGH_TEST=${POWER_HIGH_TEST:-virus}
LOW_TEST=${POWER_LOW_TEST:-fetch}
DESIGN=${POWER_DESIGN:-designs/uoc_top.json}
LIMIT=1.5
MIN_ANNOTATED_PCT=95

fail() {
  echo "POWER RATIO FAIL: $*" >&2
  exit 1
}

# The level is bank (u_bank_0 alone) or cache (uoc_top with its eight banks).
# With --reuse the VCDs already in the work area are measured again.
LEVEL=bank
REUSE=0
for argument in "$@"; do
  case $argument in
    bank | cache) LEVEL=$argument ;;
    --reuse) REUSE=1 ;;
    *) fail "usage: scripts/power_ratio.sh [bank|cache] [--reuse]" ;;
  esac
done

WORK=${POWER_WORK:-build/power_ratio/$LEVEL}
BANK_COPY=$WORK/bank
TOP_COPY=$WORK/top
case $LEVEL in
  bank)
    SCOPE=uoc_top_tb.dut.u_bank_0
    DEPTH=2
    WHAT="u_bank_0"
    inputs=("$BANK_SOURCE/6_final.v" "$BANK_SOURCE/6_final.odb" "$BANK_SOURCE/6_final.spef"
      constraints/uoc_bank_func.sdc)
    ;;
  cache)
    [[ -n $TOP_SOURCE ]] || fail "POWER_TOP_RESULTS names no folder of the top's final results"
    SCOPE=uoc_top_tb.dut
    DEPTH=3
    WHAT="uoc_top with its eight banks"
    inputs=("$BANK_SOURCE/6_final.v" "$BANK_SOURCE/6_final.spef" "$TOP_SOURCE/6_final.v" "$TOP_SOURCE/6_final.spef"
      constraints/uoc_top_func.sdc constraints/uoc_top_common.sdc)
    ;;
esac

mkdir -p "$WORK"
for file in "${inputs[@]}" "$DESIGN"; do
  [[ -f $file ]] || fail "$file is missing"
done

# The simulated netlists and the measured parasitics must be the same build,
# so the results are copied before the simulation, and a reused VCD is only
# measured against its own copy.
if (( ! REUSE )); then
  rm -rf "$BANK_COPY" "$TOP_COPY"
  mkdir -p "$BANK_COPY"
  cp "$BANK_SOURCE/6_final.v" "$BANK_SOURCE/6_final.spef" "$BANK_COPY/"
  if [[ $LEVEL == bank ]]; then
    cp "$BANK_SOURCE/6_final.odb" "$BANK_COPY/"
  else
    mkdir -p "$TOP_COPY"
    cp "$TOP_SOURCE/6_final.v" "$TOP_SOURCE/6_final.spef" "$TOP_COPY/"
    echo "$TOP_SOURCE" > "$TOP_COPY/source.txt"
  fi
fi
[[ -f $BANK_COPY/6_final.spef ]] || fail "$BANK_COPY holds no copy of the bank's results"
[[ $LEVEL == bank || -f $TOP_COPY/6_final.spef ]] || fail "$TOP_COPY holds no copy of the top's results"

# GATE-LEVEL BENCH
# Every bank is the routed netlist, and at the cache level the top is too, so
# the nets in the VCD are the nets of the measured design one for one.
if (( ! REUSE )); then
  netlists=("$BANK_COPY/6_final.v")
  [[ $LEVEL == cache ]] && netlists+=("$TOP_COPY/6_final.v")
  python3 scripts/power_ratio_cells.py "${netlists[@]}" "$FLOW_HOME/platforms/asap7/verilog/stdcell" \
    "$WORK/cells.sv" || fail "no cell models"
  mapfile -t sources < <(LEVEL=$LEVEL DESIGN=$DESIGN python3 -c '
import json
import os
design = json.load(open(os.environ["DESIGN"]))
if os.environ["LEVEL"] == "bank":
    for name in design["files"]:
        if not name.startswith("rtl/uoc_bank"):
            print(name)
for name in design["bench"]["files"]:
    print(name)
') || fail "$DESIGN can't be read"

  rm -rf "$WORK/obj"
  verilator --cc --exe --build -j 4 --timing --timescale 1ns/1ps --trace-vcd --trace-underscore \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --x-assign 0 --x-initial 0 --output-split 20000 --output-split-cfuncs 2000 \
    --top-module uoc_top_tb --prefix Vbench --Mdir "$WORK/obj" -o bench \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
    -Irtl tb/sram/fakeram_32x46.sv tb/sram/fakeram7_128x64.sv "$WORK/cells.sv" \
    "${netlists[@]}" "${sources[@]}" scripts/power_ratio_trace.cpp \
    > "$WORK/build.log" 2>&1 || fail "the gate-level bench does not build, see $WORK/build.log"
fi

# WINDOWS AND ACTIVITY
# A first run finds the measured window, which is counted in cycles, and a
# second one dumps the scope over exactly that window.
simulate() {
  local test=$1
  local log=$WORK/$test.window.log
  "$WORK/obj/bench" "+test=$test" > "$log" 2>&1 || fail "test=$test did not finish, see $log"
  grep -q "BENCH PASS" "$log" || fail "test=$test did not pass on the gate-level netlists, see $log"
  local start end
  start=$(awk '/^FIGURE window_start_ns/ {print $3}' "$log")
  end=$(awk '/^FIGURE window_end_ns/ {print $3}' "$log")
  [[ -n $start && -n $end ]] || fail "test=$test printed no measured window"

  log=$WORK/$test.trace.log
  rm -f "$WORK/$test.vcd"
  POWER_VCD=$WORK/$test.vcd POWER_SCOPE=TOP.$SCOPE POWER_DEPTH=$DEPTH \
    POWER_WINDOW_START_NS=$start POWER_WINDOW_END_NS=$end \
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
# The bank is measured on its own database in OpenROAD, the cache as a
# hierarchical netlist in OpenSTA with the bank's SPEF under each copy.
measure() {
  local test=$1
  local log=$WORK/$test.power.log
  [[ -s $WORK/$test.vcd ]] || fail "$WORK/$test.vcd is missing"
  if [[ $LEVEL == bank ]]; then
    POWER_VCD=$WORK/$test.vcd POWER_SCOPE=TOP/${SCOPE//./\/} POWER_RESULTS=$BANK_COPY FLOW_HOME=$FLOW_HOME \
      openroad -no_splash -no_init -threads 1 -exit scripts/power_ratio.tcl > "$log" 2>&1 \
      || fail "power of test=$test, see $log"
  else
    POWER_VCD=$WORK/$test.vcd POWER_SCOPE=TOP/${SCOPE//./\/} POWER_BANK=$BANK_COPY POWER_TOP=$TOP_COPY \
      FLOW_HOME=$FLOW_HOME sta -no_init -no_splash -exit scripts/power_ratio_cache.tcl > "$log" 2>&1 \
      || fail "power of test=$test, see $log"
  fi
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
    [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no $key figure for test=$test in $WORK/$test.power.log"
    figures[$test.$key]=$value
  done
  printf '%-6s cell %s mW (sequential %s, combinational %s, clock %s), macros %s mW left out, %s%% annotated\n' \
    "$test" "${figures[$test.cell_mw]}" "${figures[$test.sequential_mw]}" "${figures[$test.combinational_mw]}" \
    "${figures[$test.clock_mw]}" "${figures[$test.macro_mw]}" "${figures[$test.annotated_pct]}"
  awk '$1 == "POWER" && $2 ~ /^(top|banks)_cell_mw$/ {printf "       %s %s mW\n", $2, $3}' "$WORK/$test.power.log"
done

# Nets left at default activity would make the ratio a guess.
for test in "$HIGH_TEST" "$LOW_TEST"; do
  share=${figures[$test.annotated_pct]}
  awk -v share="$share" -v least=$MIN_ANNOTATED_PCT 'BEGIN {exit !(share >= least)}' \
    || fail "only $share% of test=$test has VCD activity, at least $MIN_ANNOTATED_PCT% is needed"
done

high=${figures[$HIGH_TEST.cell_mw]}
low=${figures[$LOW_TEST.cell_mw]}
python3 - "$high" "$low" "$LIMIT" "$HIGH_TEST" "$LOW_TEST" "$WHAT" <<'EOF' || exit 1
import sys
high, low, limit = (float(value) for value in sys.argv[1:4])
if low <= 0.0:
    print(f"POWER RATIO FAIL: test={sys.argv[5]} measured no cell power")
    sys.exit(1)
ratio = high / low
verdict = "PASS" if ratio >= limit else "FAIL"
print(f"POWER RATIO {verdict}: {sys.argv[4]}/{sys.argv[5]} cell power of {sys.argv[6]} {ratio:.3f}, limit {limit}")
sys.exit(0 if ratio >= limit else 1)
EOF
