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

# Take the final netlists and parasitics from each level's sign-off run, or the placed netlists
case $stage in
  final)
    pipe_netlist=$pipe/layout/final.v
    core_netlist=$core/layout/final.v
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

# Measure each limited mode at both corners
failures=0
for entry in "${limits[@]}"; do
  IFS='|' read -r level mode limit clocks <<< "$entry"
  for corner in slow fast; do
    spefs=()
    if [ "$stage" = final ]; then
      spefs=(PIPE_SPEF="$(echo "$pipe"/parasitics/"$corner"_*.spef)" CORE_SPEF="$(echo "$core"/parasitics/"$corner"_*.spef)")
      for spef in "${spefs[@]}"; do
        require "${spef#*=}"
      done
    fi
    name=$level.$mode.$corner
    echo "slew: measuring $level $mode at the $corner corner against $limit ns on clocks $clocks"
    (cd "$repo" && export LEVEL="$level" MODE="$mode" CORNER="$corner" SDC="$constraints/$level.$mode.sdc" \
      LIMIT_NS="$limit" LIMIT_CLOCKS="$clocks" CLOCK_TREE_BUILT=$tree PIPE_NETLIST="$pipe_netlist" \
      CORE_NETLIST="$core_netlist" REPORT="$out/$name.over.txt" "${spefs[@]}" \
      && run_limited 3600 "$out/$name.log" sta -no_splash -exit "$here/clock_slew.tcl")
    line=$(grep '^slew: RESULT' "$out/$name.log")
    [ -n "$line" ] || { grep -m3 'FAIL\|Error' "$out/$name.log"; fail "$name gave no result (log $out/$name.log)"; }
    echo "$line"
    [[ $line =~ ,\ ([0-9]+)\ over$ ]] || fail "unparsed result in $out/$name.log: $line"
    if [ "${BASH_REMATCH[1]}" -gt 0 ]; then
      failures=$((failures + 1))
    fi
  done
done
if [ $failures -gt 0 ]; then
  fail "$failures mode and corner runs have clock pins over their limit (lists in $out/*.over.txt)"
fi
echo "slew: PASS, every clock-tree pin within its limit"
