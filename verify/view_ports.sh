#!/usr/bin/env bash
# Top's Liberty views against flat timing at its ports

source "$(dirname "$0")/common.sh"
here=$(cd "$(dirname "$0")" && pwd)

[ $# -eq 4 ] || fail "usage: view_ports.sh OUT_DIR VIEWS_DIR PIPE_SIGNOFF_DIR CORE_SIGNOFF_DIR"
mkdir -p "$1"
out=$(realpath -s "$1")
views=$(realpath -ms "$2")
pipe=$(realpath -ms "$3")
core=$(realpath -ms "$4")
corners="slow typ fast"
jobs=${VIEW_PORTS_JOBS:-3}
started=$(date +%s)
rm -f "$out"/*.log "$out"/*.status "$out"/*.flat "$out"/*.rpt

# Take the views with the constraints that they were written from, and the
# final netlists and parasitics from each level's sign-off run
sdc=$views/vrc_core.func.sdc
require "$sdc" "$pipe/layout/final.v" "$core/layout/final.v"
for corner in $corners; do
  require "$views/vrc_core_$corner.lib"
done
mkdir -p "$out/parasitics"
for corner in $corners; do
  for level in vrc_pipe vrc_core; do
    folder=$pipe
    [ "$level" = vrc_core ] && folder=$core
    found=("$folder"/parasitics/"$corner"_*.spef)
    [ ${#found[@]} -eq 1 ] && [ -f "${found[0]}" ] || fail "no single $corner parasitics file in $folder/parasitics"
    rewrite_spef "${found[0]}" "$out/parasitics/$level.$corner.spef"
    echo "ports: $level $corner parasitics from ${found[0]}"
  done
done

# Read every view first, so that one that does not parse stops the check early
for corner in $corners; do
  SIDE=read CORNER=$corner VIEW="$views/vrc_core_$corner.lib" \
    run_limited 600 "$out/read.$corner.log" sta -no_splash -exit "$here/view_ports.tcl" \
    || { grep -m5 'FAIL\|Error\|Warning' "$out/read.$corner.log"; fail "$views/vrc_core_$corner.lib does not read (log $out/read.$corner.log)"; }
  echo "ports: $views/vrc_core_$corner.lib reads cleanly"
done

# Time the flat design at each corner, a few sessions at a time
for corner in $corners; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "ports: flat timing at the $corner corner"
  (env SIDE=flat CORNER="$corner" TABLE="$out/$corner.flat" SDC="$sdc" \
    PIPE_NETLIST="$pipe/layout/final.v" CORE_NETLIST="$core/layout/final.v" \
    PIPE_SPEF="$out/parasitics/vrc_pipe.$corner.spef" CORE_SPEF="$out/parasitics/vrc_core.$corner.spef" \
    timeout 3600 sta -no_splash -exit "$here/view_ports.tcl" > "$out/flat.$corner.log" 2>&1
    echo $? > "$out/flat.$corner.status") &
done
wait

# Time each view at the same points and compare
problems=()
for corner in $corners; do
  if [ "$(cat "$out/flat.$corner.status" 2>/dev/null)" != 0 ] || ! grep -q '^ports: RESULT flat' "$out/flat.$corner.log"; then
    grep -m3 'FAIL\|Error' "$out/flat.$corner.log"
    problems+=("flat timing at the $corner corner gave no result (log $out/flat.$corner.log)")
    continue
  fi
  SIDE=view CORNER=$corner VIEW="$views/vrc_core_$corner.lib" TABLE="$out/$corner.flat" REPORT="$out/$corner.rpt" \
    run_limited 600 "$out/view.$corner.log" sta -no_splash -exit "$here/view_ports.tcl"
  status=$?
  grep '^ports: .* missing from' "$out/view.$corner.log" | head -10
  if ! grep -q "^ports: RESULT corner=$corner over=" "$out/view.$corner.log"; then
    grep -m3 'FAIL\|Error' "$out/view.$corner.log"
    problems+=("the $corner view gave no result (exit $status, log $out/view.$corner.log)")
  fi
done

# Print the worst excess of every corner and check, and fail on any line
# that does not parse, any value missing on either side, or any excess over
# the tolerance
printf '%-6s %-6s %8s %10s  %-18s %-5s %5s %9s %9s\n' corner check compared excess port edge point view_ns flat_ns
for corner in $corners; do
  [ -f "$out/view.$corner.log" ] || continue
  while IFS= read -r line; do
    if [[ $line =~ ^ports:\ RESULT\ corner=$corner\ check=([a-z]+)\ compared=([0-9]+)\ worst=([-+][0-9.]+)\ port=([^ ]+)\ edge=([a-z]+)\ point=([0-9]+)\ view=(-?[0-9.]+)\ flat=(-?[0-9.]+)$ ]]; then
      printf '%-6s %-6s %8s %10s  %-18s %-5s %5s %9s %9s\n' "$corner" "${BASH_REMATCH[@]:1}"
    elif [[ $line =~ ^ports:\ RESULT\ corner=$corner\ over=([0-9]+)\ missing=([0-9]+)\ tolerance=([0-9.]+)$ ]]; then
      over=${BASH_REMATCH[1]}
      missing=${BASH_REMATCH[2]}
      tolerance=${BASH_REMATCH[3]}
      [ "$over" -eq 0 ] || problems+=("the $corner view is more than $tolerance ns optimistic at $over values (report $out/$corner.rpt)")
      [ "$missing" -eq 0 ] || problems+=("the $corner view and flat timing differ in $missing values (log $out/view.$corner.log)")
    else
      problems+=("unparsed result in $out/view.$corner.log: $line")
    fi
  done < <(grep '^ports: RESULT' "$out/view.$corner.log")
done
echo "ports: $(( $(date +%s) - started )) s"
if [ ${#problems[@]} -gt 0 ]; then
  printf 'ports: %s\n' "${problems[@]}"
  fail "the views in $views fail as listed above (reports in $out)"
fi
echo "ports: PASS, every view in $views within ${tolerance} ns of flat timing at every port and corner"
