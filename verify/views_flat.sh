#!/usr/bin/env bash
# The top's sign-off on the partition views against flat timing, port by port

source "$(dirname "$0")/common.sh"
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/.." && pwd)

[ $# -eq 4 ] || fail "usage: views_flat.sh OUT_DIR PIPE_VIEWS_DIR PIPE_SIGNOFF_DIR CORE_SIGNOFF_DIR"
mkdir -p "$1"
out=$(realpath -s "$1")
pipe_views=$(realpath -ms "$2")
pipe=$(realpath -ms "$3")
core=$(realpath -ms "$4")
modes="func shift bist"
corners="slow fast"
jobs=${VIEWS_FLAT_JOBS:-4}
tolerance=0.005
started=$(date +%s)
rm -f "$out"/*.log "$out"/*.status

require "$pipe/layout/final.v" "$core/layout/final.v"
mkdir -p "$out/parasitics"
for corner in $corners; do
  require "$pipe_views/vrc_pipe_$corner.lib"
  for level in vrc_pipe vrc_core; do
    folder=$pipe
    [ "$level" = vrc_core ] && folder=$core
    found=("$folder"/parasitics/"$corner"_*.spef)
    [ ${#found[@]} -eq 1 ] && [ -f "${found[0]}" ] || fail "no single $corner parasitics file in $folder/parasitics"
    rewrite_spef "${found[0]}" "$out/parasitics/$level.$corner.spef"
  done
done

# One session for each side, mode and corner, a few at a time
runs=()
for mode in $modes; do
  require "$repo/constraints/vrc_core.$mode.sdc"
  for corner in $corners; do
    for side in flat views; do
      runs+=("$side.$mode.$corner")
    done
  done
done
for run in "${runs[@]}"; do
  IFS=. read -r side mode corner <<< "$run"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  settings=(CORNER="$corner" SIGNOFF_ROLE="$corner" SDC="$repo/constraints/vrc_core.$mode.sdc"
    CORE_NETLIST="$core/layout/final.v" CORE_SPEF="$out/parasitics/vrc_core.$corner.spef")
  if [ "$side" = flat ]; then
    settings+=(LEVEL=vrc_core PIPE_NETLIST="$pipe/layout/final.v" PIPE_SPEF="$out/parasitics/vrc_pipe.$corner.spef")
  else
    settings+=(LEVEL=vrc_core_views PIPE_LIB="$pipe_views/vrc_pipe_$corner.lib")
  fi
  (cd "$repo" && env "${settings[@]}" timeout 3600 sta -no_splash -exit "$here/views_flat.tcl" > "$out/$run.log" 2>&1
    echo $? > "$out/$run.status") &
done
wait

# Compare every port and kind, and fail on a session without a result, an
# unparsed line, a value on one side only, or the views reading more than the
# tolerance more slack than flat timing
problems=()
printf '%-6s %-5s %-4s %8s %9s  %-18s %9s %9s\n' mode corner kind compared excess port views_ns flat_ns
for mode in $modes; do
  for corner in $corners; do
    declare -A value=()
    ok=1
    for side in flat views; do
      log=$out/$side.$mode.$corner.log
      if [ "$(cat "$out/$side.$mode.$corner.status" 2>/dev/null)" != 0 ] || ! grep -q '^views_flat: DONE' "$log"; then
        grep -m3 'FAIL\|Error' "$log"
        problems+=("$side timing in $mode at $corner gave no result (log $log)")
        ok=0
        continue
      fi
      while IFS= read -r line; do
        if [[ $line =~ ^views_flat:\ (PORT|PIN)\ ([^ ]+)\ (max|min)\ (-?[0-9]+\.[0-9]+)$ ]]; then
          value[$side.${BASH_REMATCH[2]}.${BASH_REMATCH[3]}]=${BASH_REMATCH[4]}
        elif [[ ! $line =~ ^views_flat:\ DONE\ [0-9]+$ ]]; then
          problems+=("unparsed line in $log: $line")
        fi
      done < <(grep '^views_flat:' "$log")
    done
    [ "$ok" = 1 ] || continue
    if [ "$mode" = shift ]; then
      for pin in u_pipe0/rst_n u_pipe1/rst_n u_pipe2/rst_n u_pipe3/rst_n; do
        [ -n "${value[flat.$pin.max]:-}" ] || problems+=("shift $corner: no path from rst_n through $pin in flat timing")
      done
    fi
    for kind in max min; do
      compared=0
      worst=""
      for key in "${!value[@]}"; do
        [[ $key == flat.*.$kind ]] || continue
        port=${key#flat.}
        port=${port%.$kind}
        if [ -z "${value[views.$port.$kind]:-}" ]; then
          problems+=("$mode $corner $kind: $port timed flat but not through the views")
          continue
        fi
        excess=$(awk -v v="${value[views.$port.$kind]}" -v f="${value[$key]}" 'BEGIN { printf "%.4f", v - f }')
        compared=$((compared + 1))
        if [ -z "$worst" ] || awk -v a="$excess" -v b="$worst" 'BEGIN { exit !(a > b) }'; then
          worst=$excess
          worst_line=$(printf '%-6s %-5s %-4s %8s %9s  %-18s %9s %9s' "$mode" "$corner" "$kind" COMPARED "$excess" "$port" \
            "${value[views.$port.$kind]}" "${value[$key]}")
        fi
        if awk -v a="$excess" -v t="$tolerance" 'BEGIN { exit !(a > t) }'; then
          problems+=("$mode $corner $kind: $port reads $excess ns more slack through the views (${value[views.$port.$kind]}) than flat (${value[$key]})")
        fi
      done
      for key in "${!value[@]}"; do
        [[ $key == views.*.$kind ]] || continue
        port=${key#views.}
        port=${port%.$kind}
        [ -n "${value[flat.$port.$kind]:-}" ] || problems+=("$mode $corner $kind: $port timed through the views but not flat")
      done
      if [ "$compared" -eq 0 ]; then
        problems+=("$mode $corner $kind: no port compared")
      else
        echo "${worst_line/COMPARED/$compared}"
      fi
    done
    unset value
  done
done
echo "views_flat: $(( $(date +%s) - started )) s"
if [ ${#problems[@]} -gt 0 ]; then
  printf 'views_flat: %s\n' "${problems[@]}" | head -40
  [ ${#problems[@]} -le 40 ] || echo "views_flat: ... ${#problems[@]} problems in all"
  fail "sign-off on the partition views reads more slack than flat timing, or the comparison is incomplete (logs in $out)"
fi
echo "views_flat: PASS, no port or partition reset pin reads more than $tolerance ns more slack through the partition views than flat, in any mode at either corner"
