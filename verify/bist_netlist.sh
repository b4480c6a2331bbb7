#!/usr/bin/env bash
# BIST run of the top with the partition netlist

source "$(dirname "$0")/common.sh"
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/.." && pwd)

[ $# -eq 3 ] || fail "usage: bist_netlist.sh OUT_DIR PIPE_NETLIST CELL_MODELS"
mkdir -p "$1"
out=$(realpath -s "$1")
pipe_netlist=$(realpath -ms "$2")
cells=$(realpath -ms "$3")
bench_files=("$repo/tb/vrc_tb_pkg.sv" "$repo/tb/vrc_core_tb.sv")
require "$repo/design.json" "$repo/designs/vrc_pipe.json" "$pipe_netlist" "$cells" "${bench_files[@]}" \
  "$here/bist_monitor.sv" "$here/clock_gates.v" $SRAM_FILES

# Check that the netlist holds the partition with its five macros
grep -q '^module vrc_pipe ' "$pipe_netlist" || fail "$pipe_netlist defines no module vrc_pipe"
modules=$(grep -c '^module ' "$pipe_netlist")
[ "$modules" -eq 1 ] || fail "$pipe_netlist defines $modules modules, expected vrc_pipe alone"
macros=$(grep -cE '^ *RM_IHPSG13_(1P_256x32|1P_512x32|2P_512x32)_c2_bm_bist ' "$pipe_netlist")
[ "$macros" -eq 5 ] || fail "$pipe_netlist has $macros SRAM macros, expected 5"
echo "bist: partition netlist $pipe_netlist, $macros macros"

# Take the top's own RTL from the design file: every file but the partition's, and those of the partition's files
# other than vrc_pipe that the top's RTL names (package, clock gate)
top_files=$(cd "$repo" && python3 - <<'EOF'
import json, pathlib, re
design = json.load(open("design.json"))["files"]
pipe = set(json.load(open("designs/vrc_pipe.json"))["files"])
own = [f for f in design if f not in pipe]
text = "".join(pathlib.Path(f).read_text() for f in own)
shared = [f for f in design if f in pipe and pathlib.Path(f).stem != "vrc_pipe"
          and re.search(r"\b%s\b" % pathlib.Path(f).stem, text)]
print(" ".join(f for f in design if f in own or f in shared))
EOF
) || fail "design.json or designs/vrc_pipe.json cannot be read"
[ -n "$top_files" ] || fail "no top-level RTL found in design.json"
sources=()
for file in $top_files; do
  sources+=("$repo/$file")
done
require "${sources[@]}"
echo "bist: top-level RTL $top_files"

# Build the bench with the monitors
echo "bist: building the simulation in $out"
rm -rf "$out/obj"
run_limited 1500 "$out/build.log" verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
  +define+FUNCTIONAL --top-module vrc_core_tb -Mdir "$out/obj" -o vrc_core_tb \
  "${sources[@]}" "$pipe_netlist" "$cells" "$here/clock_gates.v" $SRAM_FILES "${bench_files[@]}" \
  "$here/bist_monitor.sv" \
  || { grep -m 20 '%Error' "$out/build.log"; fail "the simulation does not build (log $out/build.log)"; }
[ -x "$out/obj/vrc_core_tb" ] || fail "no simulation binary in $out/obj"

# Run BIST with the main resets after and during it, then the bench's main resets in a frame and in the drain.
# Start every flop at 0, because a random start in a partition whose reset is already low at time 0 gives the
# cell models no reset edge, and their enables then stay at random values until the first clock edge.
status=0
for run in "bist +expect_bist +expect_active_reset" "reset_main +seed=1 +expect_active_reset"; do
  read -r test options <<< "$run"
  log=$out/$test.log
  echo "bist: running test=$test"
  (cd "$repo" && run_limited 900 "$log" "$out/obj/vrc_core_tb" "+test=$test" $options +verilator+rand+reset+0)
  code=$?
  grep -E '^bist: (port|partition|nearest|[0-9]+) |^bist: FAIL|bist: VIOLATION' "$log"
  verdict="PASS"
  if [ "$code" -ne 0 ]; then
    verdict="simulator exit $code"
  elif grep -q '%Error\|Assertion failed' "$log"; then
    verdict="simulator error: $(grep -m1 '%Error\|Assertion failed' "$log")"
  elif ! grep -q '^BIST MONITOR PASS$' "$log"; then
    verdict=$(grep -m1 '^BIST MONITOR FAIL' "$log" || echo "no monitor verdict")
  elif grep -q '^BENCH FAIL' "$log" || [ "$(grep '^BENCH ' "$log" | tail -1)" != "BENCH PASS" ]; then
    verdict="bench: $(grep -m1 'ERROR' "$log" || echo 'no BENCH PASS')"
  fi
  if [ "$verdict" = PASS ]; then
    echo "bist: test=$test PASS"
  else
    echo "bist: test=$test FAIL: $verdict (log $log)"
    status=1
  fi
done

[ "$status" -eq 0 ] || fail "BIST netlist run"
echo "bist: PASS"
