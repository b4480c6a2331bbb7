#!/usr/bin/env bash
# Decap cell capacitance from the kit's models

source "$(dirname "$0")/common.sh"
here=$(cd "$(dirname "$0")" && pwd)

[ $# -eq 1 ] || fail "usage: decap_cap.sh OUT_DIR"
mkdir -p "$1"
out=$(realpath -s "$1")
models=$PDK_ROOT/ihp-sg13g2/libs.tech/ngspice
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice
require "$models/models/cornerMOSlv.lib" "$models/osdi/psp103.osdi" "$cells/sg13g2_stdcell.spice" "$here/decap_cap.cir"
command -v ngspice > /dev/null || fail "ngspice is not installed"
rm -f "$out/decap_cap.txt"

# Point ngspice at the kit's models and the PSP compact model, from the run folder
cat > "$out/.spiceinit" <<INIT
setcs sourcepath = ( \$sourcepath $models/models $cells )
osdi '$models/osdi/psp103.osdi'
INIT
cp "$here/decap_cap.cir" "$out/decap_cap.cir"
echo "decap_cap: ngspice on decap_cap.cir in $out"
(cd "$out" && run_limited 300 ngspice.log ngspice -b decap_cap.cir) || fail "ngspice failed (log $out/ngspice.log)"

# Keep one line for each figure and cell, and fail on any that is missing
for kind in small_signal_f charge_f leakage_a; do
  for cell in sg13g2_decap_8 sg13g2_decap_4; do
    line=$(grep -E "^$kind $cell [-+0-9.eE]+$" "$out/ngspice.log") || fail "no $kind for $cell in $out/ngspice.log"
    echo "$line" >> "$out/decap_cap.txt"
  done
done
awk '{ printf "decap_cap: %s %s %s\n", $2, $1, $3 }' "$out/decap_cap.txt"
echo "decap_cap: wrote $out/decap_cap.txt"
