#!/usr/bin/env bash
# Bad layouts that the floorplan check must refuse: one tie given more loads
# than the rule allows

set -uo pipefail
cd "$(dirname "$0")/.."

design=${1:-vrc_pipe}
build=build/$design
cases=$build/check_cases
odb=$build/3_place.odb
if [ ! -f "$odb" ]; then
  echo "check cases: FAIL, missing input $odb"
  exit 1
fi
rm -rf "$cases"
mkdir -p "$cases"
export FLOW_DIR=$PWD/flow

# Move the loads of the next shared ties onto the first one until it drives 12
cat > "$cases/overloaded_tie.tcl" <<TCL
read_db $PWD/$odb
set block [ord::get_db_block]
set first ""
set moved 0
foreach inst [\$block getInsts] {
  if {[\$inst getMaster] eq "NULL" || [[\$inst getMaster] getName] ne "sg13g2_tiehi" || [string match spare_* [\$inst getName]]} continue
  set net [[\$inst findITerm L_HI] getNet]
  if {\$first eq ""} {
    set first \$net
    set count [expr {[llength [\$net getITerms]] - 1}]
    continue
  }
  foreach iterm [\$net getITerms] {
    if {[\$iterm getInst] eq \$inst || \$count >= 12} continue
    \$iterm disconnect
    \$iterm connect \$first
    incr count
    incr moved
  }
  if {\$count >= 12} break
}
puts "case: [\$first getName] now drives \$count loads (\$moved moved)"
write_db $PWD/$cases/overloaded_tie.odb
TCL
openroad -exit -no_splash "$cases/overloaded_tie.tcl" > "$cases/overloaded_tie.edit.log" 2>&1
grep '^case:' "$cases/overloaded_tie.edit.log"

log=$cases/overloaded_tie.log
if DESIGN=$design ODB=$PWD/$cases/overloaded_tie.odb openroad -exit -no_splash scripts/check_floorplan.tcl > "$log" 2>&1; then
  echo "check cases: overloaded_tie was not refused"
  exit 1
elif grep -q '^check: ties FAIL.*drives 12 loads' "$log"; then
  echo "check cases: overloaded_tie refused: $(grep '^check: ties FAIL' "$log" | cut -c1-200)"
else
  echo "check cases: overloaded_tie failed for another reason: $(grep -m1 'FAIL\|Error' "$log")"
  exit 1
fi
