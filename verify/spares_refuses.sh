#!/usr/bin/env bash
# Spare check against a layout with a cluster removed

source "$(dirname "$0")/common.sh"
here=$(cd "$(dirname "$0")" && pwd)

[ $# -eq 3 ] || fail "usage: spares_refuses.sh OUT_DIR ODB LIMIT_UM"
out=$1
odb=$2
limit=$3
require "$odb"
mkdir -p "$out"

# Copy the layout less the cluster that alone covers the most registers
echo "refuses: removing one spare cluster from $odb"
ODB=$odb OUT=$out/spares_bad.odb LIMIT=$limit run_limited 600 "$out/remove.log" \
  openroad -exit -no_splash "$here/spares_remove.tcl" || { tail -5 "$out/remove.log"; fail "cannot remove a cluster"; }
grep '^remove:' "$out/remove.log"

# The check must fail on it for the uncovered registers
ODB=$out/spares_bad.odb LIMIT=$limit LIST=$out/spares_bad.txt run_limited 600 "$out/check.log" \
  openroad -exit -no_splash "$here/spares.tcl"
status=$?
grep '^spares:\|^FAIL\|registers lie farther' "$out/check.log" | sed 's/^/refuses:   /'
if [ $status -eq 0 ] || ! grep -q "registers lie farther than $limit um" "$out/check.log" || ! grep -q '^FAIL:' "$out/check.log"; then
  fail "the spare check did not refuse the layout without a cluster (exit $status, log $out/check.log)"
fi
echo "refuses: PASS, the spare check refuses the layout with a cluster removed"
