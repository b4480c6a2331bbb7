#!/usr/bin/env bash
# Top IR drop with and without the overlay straps

source "$(dirname "$0")/common.sh"
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/.." && pwd)

[ $# -eq 2 ] || [ $# -eq 3 ] || fail "usage: ir_overlay.sh OUT_DIR TOP_ODB [EXPECTED_STRAPS]"
mkdir -p "$1"
out=$(realpath -s "$1")
odb=$(realpath -ms "$2")
expected=${3:-}
require "$odb"

# Sign-off reads the database named by this entry of [vars]; a copy of the
# configuration can stand in where CONFIG names one
config=$(realpath -ms "${CONFIG:-$repo/signoff/vrc_core.toml}")
odb_var=${ODB_VAR:-core_odb}
jobs=${JOBS:-4}
python=${PYTHON_EXE:-python3}
require "$config"
grep -q "^$odb_var[[:space:]]*=" "$config" || fail "$config has no [vars] entry $odb_var for the database"

# Write the variant without the straps
variant=$out/without_overlay.odb
rm -f "$variant"
echo "ir_overlay: removing the TopMetal1 overlay straps from $odb"
ODB=$odb VARIANT=$variant EXPECTED=$expected run_limited 1800 "$out/strip.log" \
  openroad -no_splash -exit -threads 1 "$here/ir_overlay.tcl"
status=$?
grep '^overlay:' "$out/strip.log"
grep -q '^overlay: RESULT' "$out/strip.log" || { grep -m3 'FAIL\|ERROR\|Error' "$out/strip.log"; fail "no variant written (status $status, log $out/strip.log)"; }
require "$variant"

# Measure both databases with the same configuration, workload and sources.
# Sign-off exits 1 where a check fails, which an over-limit drop does, so the
# reports are judged below and only a configuration error stops here.
cd "$repo" || fail "cannot enter $repo"
for case in with_overlay without_overlay; do
  database=$odb
  [ "$case" = without_overlay ] && database=$variant
  echo "ir_overlay: signoff power and ir on $case ($database)"
  run_limited 7200 "$out/$case.log" \
    signoff run "$config" --only power,ir -D "$odb_var=$database" --out "$out/$case" -j "$jobs"
  status=$?
  grep -E '^(PASS|FAIL|ERROR) |^ +(note|fail|error)|^SIGNOFF' "$out/$case.log"
  [ "$status" -le 1 ] || fail "signoff stopped with status $status on $case (log $out/$case.log)"
done

# Compare the two runs
"$python" "$here/ir_overlay.py" "$out/with_overlay" "$out/without_overlay"
