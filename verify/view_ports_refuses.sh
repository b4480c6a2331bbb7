#!/usr/bin/env bash
# Top view check against bad views

source "$(dirname "$0")/common.sh"
here=$(cd "$(dirname "$0")" && pwd)

[ $# -eq 4 ] || fail "usage: view_ports_refuses.sh OUT_DIR VIEWS_DIR PIPE_SIGNOFF_DIR CORE_SIGNOFF_DIR"
mkdir -p "$1"
out=$(realpath -s "$1")
views=$(realpath -ms "$2")
shift 2
for file in vrc_core.func.sdc vrc_core_slow.lib vrc_core_typ.lib vrc_core_fast.lib; do
  require "$views/$file"
done

# Derive each bad folder from the given views: one view missing, one cut off
# as by an interrupted write, and one whose setup values are 0.02 ns low
make_case() {
  local name=$1 file
  rm -rf "${out:?}/$name"
  mkdir -p "$out/$name"
  for file in vrc_core.func.sdc vrc_core_slow.lib vrc_core_typ.lib vrc_core_fast.lib; do
    ln -s "$views/$file" "$out/$name/$file"
  done
}
make_case missing
rm "$out/missing/vrc_core_typ.lib"
make_case unparsed
rm "$out/unparsed/vrc_core_slow.lib"
head -n 2000 "$views/vrc_core_slow.lib" > "$out/unparsed/vrc_core_slow.lib"
make_case optimistic
rm "$out/optimistic/vrc_core_slow.lib"
awk '
  /timing_type :/ { type = $3 }
  /values\(/ { values = 1 }
  values && type == "setup_rising;" {
    rest = $0
    line = ""
    while (match(rest, /-?[0-9]+\.[0-9]+/)) {
      line = line substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) - 0.02)
      rest = substr(rest, RSTART + RLENGTH)
    }
    $0 = line rest
  }
  { print }
  /\);/ { values = 0 }
' "$views/vrc_core_slow.lib" > "$out/optimistic/vrc_core_slow.lib"

# Run the check on each, and expect its own refusal
refused=0
expect() {
  local name=$1 message=$2
  shift 2
  echo "refuses: $name, expecting: $message"
  "$here/view_ports.sh" "$out/$name.run" "$out/$name" "$@" > "$out/$name.log" 2>&1
  local status=$?
  tail -n 3 "$out/$name.log" | sed 's/^/refuses:   /'
  if [ $status -ne 0 ] && grep -q "^$message" "$out/$name.log"; then
    refused=$((refused + 1))
  else
    echo "refuses: $name was not refused as expected (exit $status, log $out/$name.log)"
  fi
}
expect missing "FAIL: missing input $out/missing/vrc_core_typ.lib" "$@"
expect unparsed "FAIL: $out/unparsed/vrc_core_slow.lib does not read" "$@"
expect optimistic "ports: the slow view is more than [0-9.]* ns optimistic" "$@"

[ $refused -eq 3 ] || fail "the top view check refused $refused of 3 bad view folders"
echo "refuses: PASS, the top view check refused all 3 bad view folders"
