#!/usr/bin/env bash
# Clock-tree slew check against bad constraints

source "$(dirname "$0")/common.sh"
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/.." && pwd)

[ $# -eq 4 ] || fail "usage: clock_slew_refuses.sh OUT_DIR final PIPE_SIGNOFF_DIR CORE_SIGNOFF_DIR"
mkdir -p "$1"
out=$(realpath -s "$1")
shift

# Derive each bad folder from the committed constraints
make_case() {
  local name=$1 script=$2 file
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  for file in "$repo"/constraints/vrc_*.sdc; do
    sed -e "$script" "$file" > "$out/$name/$(basename "$file")"
  done
}
make_case none '/^set_max_transition -clock_path/d'
make_case shift_missing '/^set_max_transition -clock_path/d'
cp "$repo/constraints/vrc_pipe.func.sdc" "$repo/constraints/vrc_pipe.bist.sdc" "$repo/constraints/vrc_core.func.sdc" \
  "$repo/constraints/vrc_core.shift.sdc" "$repo/constraints/vrc_core.bist.sdc" "$out/shift_missing/"
make_case tight 's/^set_max_transition -clock_path [0-9.]*/set_max_transition -clock_path 0.05/'

# Run the check on each, and expect its own refusal
refused=0
expect() {
  local name=$1 message=$2
  shift 2
  echo "refuses: $name, expecting: $message"
  CONSTRAINTS=$out/$name "$here/clock_slew.sh" "$out/$name.run" "$@" --require > "$out/$name.log" 2>&1
  local status=$?
  tail -n 3 "$out/$name.log" | sed 's/^/refuses:   /'
  if [ $status -ne 0 ] && grep -q "^FAIL: $message" "$out/$name.log"; then
    refused=$((refused + 1))
  else
    echo "refuses: $name was not refused as expected (exit $status, log $out/$name.log)"
  fi
}
expect none "asked to check a clock-path slew limit that the constraints do not set" "$@"
expect shift_missing ".*/vrc_pipe.shift.sdc sets no clock-path slew limit" "$@"
expect tight "[0-9]* mode and corner runs have clock pins over their limit" "$@"

[ $refused -eq 3 ] || fail "the clock slew check refused $refused of 3 bad constraint folders"
echo "refuses: PASS, the clock slew check refused all 3 bad constraint folders"
