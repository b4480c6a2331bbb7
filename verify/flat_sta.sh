#!/usr/bin/env bash
# Flat timing of both levels in every mode, slow and fast

source "$(dirname "$0")/common.sh"
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/.." && pwd)

[ $# -eq 4 ] || fail "usage: flat_sta.sh OUT_DIR final PIPE_SIGNOFF_DIR CORE_SIGNOFF_DIR, or OUT_DIR place PIPE_NETLIST CORE_NETLIST"
mkdir -p "$1"
out=$(realpath -s "$1")
stage=$2
pipe=$(realpath -ms "$3")
core=$(realpath -ms "$4")
modes="func shift bist"
corners="slow fast"

# Take the final netlists and parasitics from each level's sign-off run, or
# the placed netlists alone
case $stage in
  final)
    pipe_netlist=$pipe/layout/final.v
    core_netlist=$core/layout/final.v
    require "$pipe_netlist" "$core_netlist"
    for corner in $corners; do
      for folder in "$pipe" "$core"; do
        found=("$folder"/parasitics/"$corner"_*.spef)
        [ ${#found[@]} -eq 1 ] && [ -f "${found[0]}" ] || fail "no single $corner parasitics file in $folder/parasitics"
      done
    done
    tree=1
    echo "flat: final netlists and parasitics from $pipe and $core"
    ;;
  place)
    pipe_netlist=$pipe
    core_netlist=$core
    require "$pipe_netlist" "$core_netlist"
    tree=0
    echo "flat: PLACED NETLISTS WITHOUT PARASITICS ($pipe_netlist, $core_netlist): no clock tree, no wires, not a sign-off figure"
    ;;
  *)
    fail "unknown stage $stage"
    ;;
esac
for mode in $modes; do
  require "$repo/constraints/vrc_core.$mode.sdc"
done

# Run every mode and corner in a session of its own, all at once
pids=()
for mode in $modes; do
  for corner in $corners; do
    spefs=()
    if [ "$stage" = final ]; then
      spefs=(PIPE_SPEF="$(echo "$pipe"/parasitics/"$corner"_*.spef)" CORE_SPEF="$(echo "$core"/parasitics/"$corner"_*.spef)")
    fi
    echo "flat: timing $mode at the $corner corner"
    (cd "$repo" && env MODE="$mode" CORNER="$corner" SDC="constraints/vrc_core.$mode.sdc" CLOCK_TREE_BUILT=$tree \
      PIPE_NETLIST="$pipe_netlist" CORE_NETLIST="$core_netlist" REPORT="$out/$mode.$corner" "${spefs[@]}" \
      timeout 3600 sta -no_splash -exit "$here/flat_sta.tcl" > "$out/$mode.$corner.log" 2>&1
      echo $? > "$out/$mode.$corner.status") &
    pids+=($!)
  done
done
wait "${pids[@]}"

# Gather one result line from every session and fail on any violation
failures=0
printf '%-6s %-5s %10s %8s %10s %8s\n' mode corner setup_ns failing hold_ns failing
for mode in $modes; do
  for corner in $corners; do
    log=$out/$mode.$corner.log
    status=$(cat "$out/$mode.$corner.status")
    [ "$status" = 124 ] && fail "$mode $corner timed out (log $log)"
    line=$(grep '^flat: RESULT' "$log")
    if [ "$status" != 0 ] || [ -z "$line" ]; then
      grep -m3 'FAIL\|Error' "$log"
      fail "$mode $corner gave no result (exit $status, log $log)"
    fi
    read -r _ _ _ _ _ setup _ setup_count _ _ _ _ hold _ hold_count _ <<< "$line"
    [[ $setup =~ ^-?[0-9.]+$ && $hold =~ ^-?[0-9.]+$ ]] || fail "unparsed result in $log: $line"
    printf '%-6s %-5s %10s %8s %10s %8s\n' "$mode" "$corner" "$setup" "${setup_count#(}" "$hold" "${hold_count#(}"
    if [[ $setup == -* || $hold == -* ]]; then
      failures=$((failures + 1))
    fi
  done
done
grep -h 'failing endpoints' "$out"/*.log
grep -h '^flat: NO PARASITICS\|^flat: ideal' "$out"/func.slow.log
if [ "$failures" -gt 0 ]; then
  fail "$failures of 6 mode and corner runs violate setup or hold (reports in $out)"
fi
echo "flat: PASS, setup and hold met in every mode at both corners"
