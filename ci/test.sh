#!/usr/bin/env bash
# Project test suite

set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

# Run one step, log it, and count it
step() {
  local name="$1"
  shift
  local log="$OUT/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# Check that a sign-off run ended in a verdict that this stage accepts
verdict() {
  local log="$1"
  shift
  local last
  last=$(grep -E '^SIGNOFF ' "$log" | tail -n 1)
  echo "verdict: ${last:-none}"
  for accepted in "$@"; do
    case "$last" in
      "SIGNOFF $accepted"*) return 0 ;;
    esac
  done
  return 1
}

signoff_step() {
  local name="$1"
  shift
  local log="$OUT/$name.signoff.log"
  signoff run "$@" > "$log" 2>&1
  local code=$?
  cat "$log"
  [ "$code" -eq 0 ] && verdict "$log" PASS PARTIAL OPEN
}

# Reference model and test cases
step model-selftest python3 model/vrc_model.py --selftest
step cases-current python3 tests/cases/gen_cases.py --check

# The 125 MHz grade's design files and configurations equal what their generator writes from the 120 MHz ones,
# and the comparison refuses a stale copy
grades_refuse() {
  local copy
  copy=$(mktemp -d)
  mkdir -p "$copy/designs" "$copy/signoff"
  cp design.json "$copy/"
  cp designs/*.json "$copy/designs/"
  cp signoff/*.toml "$copy/signoff/"
  sed -i 's/"period_ns": 8.0/"period_ns": 8.333/' "$copy/designs/vrc_pipe_125.json"
  if python3 scripts/grade_designs.py --check --root "$copy"; then
    echo "FAIL: a stale designs/vrc_pipe_125.json passed the comparison"
    return 1
  fi
  echo "PASS: the comparison refuses a stale designs/vrc_pipe_125.json"
}
step grades-current python3 scripts/grade_designs.py --check
step grades-refuses grades_refuse

# Scan data proof, shown refusing a netlist with observable scan data
step scan-data-refuses make -f verify/verify.mk verify-scan-data-refuses

# Register port cut by a main reset, shown refusing the port before the main-reset change
step port-reset make -f verify/verify.mk verify-port-reset
step port-reset-refuses make -f verify/verify.mk verify-port-reset-refuses

# Read data with the main reset reaching part of the cfg_rdata registers late, shown refusing a port whose read
# data bits each sample the main reset
step port-rdata make -f verify/verify.mk verify-port-rdata
step port-rdata-refuses make -f verify/verify.mk verify-port-rdata-refuses

# Function: lock, design, bench, coverage, mutants
step signoff-function signoff_step function signoff/vrc_core.toml \
  --only lock,design,bench,coverage,mutants -j "$THREADS" --out "$OUT/so_function"

# The locked bench at the 125 MHz grade's 8.0 ns, where clk and cfg_clk edges coincide every 40 ns
step signoff-bench-125 signoff_step bench-125 signoff/vrc_core_125.toml \
  --only design,bench -j "$THREADS" --out "$OUT/so_bench_125"

# Partition flow through placement, with its gates, the floorplan check and the refused bad inputs
step flow-pipe make THREADS="$THREADS" ci

# Top level placed on the partition's abstracts
step flow-core make THREADS="$THREADS" views-pipe place-core check-core

# Early sign-off of both levels on their placed databases
step early-pipe signoff_step early-pipe signoff/vrc_pipe.toml \
  --early build/vrc_pipe/3_place.odb -j "$THREADS" --out "$OUT/so_early_pipe"
step early-core signoff_step early-core signoff/vrc_core.toml \
  --early build/vrc_core/3_place.odb -j "$THREADS" --out "$OUT/so_early_core"

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
