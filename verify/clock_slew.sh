#!/usr/bin/env bash
# Clock-tree slew against the constraints' clock-path limit

source "$(dirname "$0")/common.sh"
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/.." && pwd)

[ $# -eq 4 ] || [ $# -eq 5 ] || fail "usage: clock_slew.sh OUT_DIR final PIPE_SIGNOFF_DIR CORE_SIGNOFF_DIR [--require], or OUT_DIR place PIPE_NETLIST CORE_NETLIST [--require]"
mkdir -p "$1"
out=$(realpath -s "$1")
stage=$2
pipe=$(realpath -ms "$3")
core=$(realpath -ms "$4")
require_limit=0
if [ $# -eq 5 ]; then
  [ "$5" = --require ] || fail "unknown option $5"
  require_limit=1
fi

# Read another folder of constraints where CONSTRAINTS names one, as a test of this script does
constraints=$(realpath -ms "${CONSTRAINTS:-$repo/constraints}")
modes="func shift bist"

# Find every set_max_transition -clock_path, with continued lines joined
limits=()
for level in vrc_pipe vrc_core; do
  for mode in $modes; do
    sdc=$constraints/$level.$mode.sdc
    require "$sdc"
    while IFS= read -r line; do
      if [[ $line =~ ^set_max_transition[[:space:]]+(-clock_path[[:space:]]+)?([0-9.]+)[[:space:]]+(-clock_path[[:space:]]+)?\[(get_clocks[[:space:]]+\{?([^]}]+)\}?|all_clocks)\][[:space:]]*$ ]] \
         && [ -n "${BASH_REMATCH[1]}${BASH_REMATCH[3]}" ]; then
        clocks=${BASH_REMATCH[5]:-*}
        limits+=("$level|$mode|${BASH_REMATCH[2]}|$clocks")
        echo "slew: $level $mode sets $line"
      elif [[ $line == *-clock_path* ]]; then
        fail "unparsed clock-path limit in $sdc: $line"
      fi
    done < <(sed -e ':join' -e '/\\$/{N;s/\\\n[[:space:]]*/ /;b join' -e '}' "$sdc" | sed -e 's/^[[:space:]]*//' | grep '^set_max_transition')
  done
done

if [ ${#limits[@]} -eq 0 ]; then
  echo "slew: no set_max_transition -clock_path in $constraints/vrc_pipe.*.sdc or vrc_core.*.sdc, so no clock-path slew limit is set"
  if [ $require_limit -eq 1 ]; then
    fail "asked to check a clock-path slew limit that the constraints do not set"
  fi
  echo "slew: nothing to measure"
  exit 0
fi

# With --require, every level and mode must set its own limit
if [ $require_limit -eq 1 ]; then
  for level in vrc_pipe vrc_core; do
    for mode in $modes; do
      [[ " ${limits[*]} " == *" $level|$mode|"* ]] || fail "$constraints/$level.$mode.sdc sets no clock-path slew limit"
    done
  done
fi

# Take the final netlists and parasitics from each level's sign-off run, or the placed netlists
case $stage in
  final)
    pipe_netlist=$pipe/layout/final.v
    core_netlist=$core/layout/final.v
    require "$pipe_netlist" "$core_netlist"
    mkdir -p "$out/parasitics"
    for corner in slow fast; do
      for level in vrc_pipe vrc_core; do
        folder=$pipe
        [ "$level" = vrc_core ] && folder=$core
        found=("$folder"/parasitics/"$corner"_*.spef)
        [ ${#found[@]} -eq 1 ] && [ -f "${found[0]}" ] || fail "no single $corner parasitics file in $folder/parasitics"
        rewrite_spef "${found[0]}" "$out/parasitics/$level.$corner.spef"
        echo "slew: $level $corner parasitics from ${found[0]}"
      done
    done
    tree=1
    ;;
  place)
    pipe_netlist=$pipe
    core_netlist=$core
    tree=1
    echo "slew: PLACED NETLISTS WITHOUT PARASITICS: no clock tree, so every clock net is one wire and this is no sign-off figure"
    ;;
  *)
    fail "unknown stage $stage"
    ;;
esac
require "$pipe_netlist" "$core_netlist"

# Measure each limited mode at both corners, a few sessions at a time
jobs=${CLOCK_SLEW_JOBS:-3}
runs=()
for entry in "${limits[@]}"; do
  IFS='|' read -r level mode limit clocks <<< "$entry"
  for corner in slow fast; do
    name=$level.$mode.$corner
    runs+=("$name")
    rm -f "$out/$name".*
    settings=(LEVEL="$level" MODE="$mode" CORNER="$corner" SDC="$constraints/$level.$mode.sdc" LIMIT_NS="$limit"
      LIMIT_CLOCKS="$clocks" CLOCK_TREE_BUILT=$tree PIPE_NETLIST="$pipe_netlist" CORE_NETLIST="$core_netlist"
      REPORT="$out/$name.over.txt")
    if [ "$stage" = final ]; then
      settings+=(PIPE_SPEF="$out/parasitics/vrc_pipe.$corner.spef" CORE_SPEF="$out/parasitics/vrc_core.$corner.spef")
    fi
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    echo "slew: measuring $level $mode at the $corner corner against $limit ns on clocks $clocks"
    (cd "$repo" && env "${settings[@]}" timeout 3600 sta -no_splash -exit "$here/clock_slew.tcl" > "$out/$name.log" 2>&1
      echo $? > "$out/$name.status") &
  done
done
wait

# Gather every result, and fail on a missing one or any pin over its limit
failures=0
for name in "${runs[@]}"; do
  line=$(grep '^slew: RESULT' "$out/$name.log")
  if [ "$(cat "$out/$name.status" 2>/dev/null)" = 124 ]; then
    fail "$name timed out (log $out/$name.log)"
  fi
  [ -n "$line" ] || { grep -m3 'FAIL\|Error' "$out/$name.log"; fail "$name gave no result (log $out/$name.log)"; }
  if [ "$stage" = final ] && ! grep -q '^flat: parasitics from' "$out/$name.log"; then
    fail "$name read no parasitics (log $out/$name.log)"
  fi
  echo "$name: ${line#slew: RESULT }"
  grep '^slew: CLASS' "$out/$name.log" | sed "s/^slew: CLASS [a-z]* [a-z]* /$name:   /"
  [[ $line =~ ,\ ([0-9]+)\ over$ ]] || fail "unparsed result in $out/$name.log: $line"
  if [ "${BASH_REMATCH[1]}" -gt 0 ]; then
    failures=$((failures + 1))
    sort -rn "$out/$name.over.txt" | head -5 | sed "s/^/slew:   $name over: /"
  fi
done
if [ $failures -gt 0 ]; then
  fail "$failures mode and corner runs have clock pins over their limit (lists in $out/*.over.txt)"
fi
echo "slew: PASS, every clock-tree pin within its limit in ${#runs[@]} mode and corner runs"
