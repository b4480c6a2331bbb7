#!/usr/bin/env bash
# Four-state simulation of the reset and early traffic

source "$(dirname "$0")/common.sh"
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/.." && pwd)

[ $# -eq 2 ] || [ $# -eq 5 ] || fail "usage: xprop.sh OUT_DIR rtl | xprop.sh OUT_DIR NAME CORE_NETLIST PIPE_NETLIST CELL_MODELS"
out=$1
name=$2
mkdir -p "$out"

# Collect the design: the RTL in the design file's order, or both levels' netlists with the cell models
if [ $# -eq 2 ]; then
  [ "$name" = rtl ] || fail "a view other than rtl needs its netlists"
  require "$repo/design.json"
  design=$(cd "$repo" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json does not list the RTL"
  sources=()
  for file in $design; do
    sources+=("$repo/$file")
  done
else
  sources=("$3" "$4" "$5")
fi
require "${sources[@]}" "$here/xprop_tb.sv" "$here/clock_gates.v" $SRAM_FILES

echo "xprop: building the $name simulation"
run_limited 600 "$out/$name.build.log" iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$out/$name.vvp" -s xprop_tb \
  "$here/xprop_tb.sv" "${sources[@]}" "$here/clock_gates.v" $SRAM_FILES \
  || { tail -20 "$out/$name.build.log"; fail "the $name simulation does not build"; }

echo "xprop: running the $name simulation"
run_limited 1200 "$out/$name.sim.log" vvp -n "$out/$name.vvp"
grep '^xprop:' "$out/$name.sim.log" | grep -v 'wrote\|read '
grep -q '^XPROP PASS' "$out/$name.sim.log" || fail "$name: $(grep -m1 '^XPROP FAIL' "$out/$name.sim.log" || echo 'no verdict in the log')"
grep '^XPROP PASS' "$out/$name.sim.log"
