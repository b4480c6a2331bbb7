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
levels="vrc_pipe vrc_core"
corners="slow fast"
jobs=${FLAT_STA_JOBS:-3}
python=${PYTHON_EXE:-python3}
started=$(date +%s)

# Take every mode and its constraints from the level's sign-off configuration
declare -A sdc
modes=""
for level in $levels; do
  listing=$("$python" -c '
import sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
for mode in config.get("mode", []):
    if len(mode.get("sdc", [])) != 1:
        sys.exit("mode %s does not name exactly one SDC" % mode.get("name"))
    print(mode["name"], mode["sdc"][0])
' "$repo/signoff/$level.toml") || fail "cannot list the modes of signoff/$level.toml"
  [ -n "$listing" ] || fail "signoff/$level.toml names no mode"
  while read -r mode file; do
    require "$repo/$file"
    sdc[$level.$mode]=$file
    [[ " $modes " == *" $mode "* ]] || modes="$modes $mode"
  done <<< "$listing"
done
for level in $levels; do
  for mode in $modes; do
    [ -n "${sdc[$level.$mode]:-}" ] || fail "$level has no $mode mode, so the levels cannot be compared"
  done
done
modes=${modes# }
echo "flat: modes $modes, corners $corners, levels $levels"

# Take the final netlists and parasitics from each level's sign-off run, or
# the placed netlists alone
declare -A spef
case $stage in
  final)
    pipe_netlist=$pipe/layout/final.v
    core_netlist=$core/layout/final.v
    require "$pipe_netlist" "$core_netlist"
    mkdir -p "$out/parasitics"
    for corner in $corners; do
      for level in $levels; do
        folder=$pipe
        [ "$level" = vrc_core ] && folder=$core
        found=("$folder"/parasitics/"$corner"_*.spef)
        [ ${#found[@]} -eq 1 ] && [ -f "${found[0]}" ] || fail "no single $corner parasitics file in $folder/parasitics"
        spef[$level.$corner]=$out/parasitics/$level.$corner.spef
        rewrite_spef "${found[0]}" "${spef[$level.$corner]}"
        echo "flat: $level $corner parasitics from ${found[0]}"
      done
    done
    tree=1
    echo "flat: final netlists $pipe_netlist and $core_netlist"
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

# Run every level, mode and corner in a session of its own, a few at a time
runs=()
for level in $levels; do
  for mode in $modes; do
    for corner in $corners; do
      runs+=("$level.$mode.$corner")
      rm -f "$out/$level.$mode.$corner".*
    done
  done
done
for run in "${runs[@]}"; do
  IFS=. read -r level mode corner <<< "$run"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  settings=(LEVEL="$level" MODE="$mode" CORNER="$corner" SDC="${sdc[$level.$mode]}" CLOCK_TREE_BUILT=$tree
    PIPE_NETLIST="$pipe_netlist" REPORT="$out/$run")
  [ "$level" = vrc_core ] && settings+=(CORE_NETLIST="$core_netlist")
  if [ "$stage" = final ]; then
    settings+=(PIPE_SPEF="${spef[vrc_pipe.$corner]}")
    [ "$level" = vrc_core ] && settings+=(CORE_SPEF="${spef[vrc_core.$corner]}")
  fi
  echo "flat: timing $level in $mode at the $corner corner"
  (cd "$repo" && env "${settings[@]}" timeout 3600 sta -no_splash -exit "$here/flat_sta.tcl" > "$out/$run.log" 2>&1
    echo $? > "$out/$run.status") &
done
wait

# Gather one result line from every session, and fail on a missing result or
# any violation once all are listed
problems=()
printf '%-8s %-6s %-5s %9s %7s %9s %7s %14s %13s\n' level mode corner setup_ns failing hold_ns failing \
  boundary_setup boundary_hold
number='^-?[0-9]+\.[0-9]+$'
for run in "${runs[@]}"; do
  IFS=. read -r level mode corner <<< "$run"
  log=$out/$run.log
  status=$(cat "$out/$run.status" 2>/dev/null)
  line=$(grep '^flat: RESULT' "$log" 2>/dev/null)
  if [ "$status" = 124 ]; then
    problems+=("$level $mode $corner timed out (log $log)")
    continue
  elif [ "$status" != 0 ] || [ -z "$line" ]; then
    grep -m3 'FAIL\|Error' "$log"
    problems+=("$level $mode $corner gave no result (exit ${status:-none}, log $log)")
    continue
  elif [ "$stage" = final ] && ! grep -q '^flat: parasitics from' "$log"; then
    problems+=("$level $mode $corner read no parasitics (log $log)")
    continue
  fi
  declare -A result=()
  for field in ${line#flat: RESULT }; do
    result[${field%%=*}]=${field#*=}
  done
  if ! [[ ${result[level]:-} == "$level" && ${result[mode]:-} == "$mode" && ${result[corner]:-} == "$corner" &&
    ${result[setup]:-} =~ $number && ${result[hold]:-} =~ $number ]]; then
    problems+=("unparsed result in $log: $line")
    continue
  fi
  if [ "$level" = vrc_core ] && ! [[ ${result[boundary_setup]:-} =~ $number && ${result[boundary_hold]:-} =~ $number ]]; then
    problems+=("no timing across the partition edge in $log: $line")
    continue
  fi
  printf '%-8s %-6s %-5s %9s %7s %9s %7s %14s %13s\n' "$level" "$mode" "$corner" "${result[setup]}" \
    "${result[setup_failing]}" "${result[hold]}" "${result[hold_failing]}" "${result[boundary_setup]}" "${result[boundary_hold]}"
  if [[ ${result[setup]} == -* || ( $stage = final && ${result[hold]} == -* ) ]]; then
    problems+=("$level $mode $corner violates: setup ${result[setup]} ns at ${result[setup_failing]} endpoints, hold ${result[hold]} ns at ${result[hold_failing]}")
  fi
done
grep -h 'failing endpoints' "$out"/*.log
grep -h '^flat: NO PARASITICS\|^flat: ideal' "$out/${runs[0]}.log"
if [ "$stage" = place ]; then
  echo "flat: hold listed but not judged, since placed levels have ideal clocks and no hold repair yet"
fi
echo "flat: ${#runs[@]} sessions in $(( $(date +%s) - started )) s, $jobs at a time"
if [ ${#problems[@]} -gt 0 ]; then
  printf 'flat: %s\n' "${problems[@]}"
  fail "${#problems[@]} of ${#runs[@]} level, mode and corner runs failed (reports in $out)"
fi
if [ "$stage" = place ]; then
  echo "flat: PASS, setup met on both placed levels in every mode at both corners"
else
  echo "flat: PASS, setup and hold met on both levels in every mode at both corners"
fi
