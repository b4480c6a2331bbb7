#!/usr/bin/env bash
# Bad inputs that the partition's placement run must refuse

set -uo pipefail
cd "$(dirname "$0")/.."

build=build/vrc_pipe
cases=$build/gate_cases
sdc=constraints/vrc_pipe.func.sdc
for input in $build/synth.v $build/2_pdn.odb $sdc; do
  if [ ! -f "$input" ]; then
    echo "gate: FAIL, missing input $input"
    exit 1
  fi
done
rm -rf "$cases"
mkdir -p "$cases"
export FLOW_DIR=$PWD/flow THREADS=${THREADS:-8} DESIGN=vrc_pipe

passed=0
failed=0

# Run one stage on a case and require it to fail with the given message
expect_failure() {
  local name=$1 stage=$2 pattern=$3
  local log=$cases/$name/run.log
  echo "gate: $name"
  if BUILD_DIR=$PWD/$cases/$name openroad -exit -no_splash -threads "$THREADS" "$stage" > "$log" 2>&1; then
    echo "gate: $name was not refused"
    failed=$((failed + 1))
  elif grep -q "$pattern" "$log"; then
    echo "gate: $name refused: $(grep -m1 '^FAIL' "$log")"
    passed=$((passed + 1))
  else
    echo "gate: $name failed for another reason: $(grep -m1 -i 'error\|fail' "$log")"
    failed=$((failed + 1))
  fi
}

# Make a case folder from the partition's synthesis, with its own constraints
synth_case() {
  mkdir -p "$cases/$1"
  cp $build/synth.v "$cases/$1/synth.v"
}

# Edit a copy of the power grid database
pdn_case() {
  mkdir -p "$cases/$1"
  cat > "$cases/$1/edit.tcl" <<TCL
read_db $PWD/$build/2_pdn.odb
set block [ord::get_db_block]
$2
write_db $PWD/$cases/$1/2_pdn.odb
TCL
  openroad -exit -no_splash "$cases/$1/edit.tcl" > "$cases/$1/edit.log" 2>&1
}

# A constraint that matches nothing
synth_case unmatched
cp $sdc $cases/unmatched/func.sdc
echo 'set_false_path -to [get_cells u_back/no_such_register]' >> $cases/unmatched/func.sdc
SDC_FILE=$PWD/$cases/unmatched/func.sdc expect_failure unmatched flow/vrc_pipe/floorplan.tcl "match nothing"

# An endpoint without a constraint
synth_case unconstrained
grep -v 'set_output_delay.*drain_out' $sdc > $cases/unconstrained/func.sdc
SDC_FILE=$PWD/$cases/unconstrained/func.sdc expect_failure unconstrained flow/vrc_pipe/floorplan.tcl "check_setup reports"

export SDC_FILE=$PWD/$sdc

# A macro moved onto another one
pdn_case illegal_macro 'set slice [$block findInst u_slice_memory/u_macro]
set other [$block findInst u_back/u_composite/u_red_green/u_macro]
$slice setPlacementStatus PLACED
$slice setLocation [[$other getBBox] xMin] [[$other getBBox] yMin]
$slice setPlacementStatus FIRM'
expect_failure illegal_macro flow/global_place.tcl "macro placement errors"

# A supply pin left off its net
pdn_case open_supply '[[$block findInst u_slice_memory/u_macro] findITerm VDDARRAY!] disconnect'
expect_failure open_supply flow/global_place.tcl "supply pins unconnected"

# A macro's straps cut off from the grid
pdn_case open_grid 'set slice [[$block findInst u_slice_memory/u_macro] getBBox]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [$wire xMin] >= [$slice xMin] && [$wire xMax] <= [$slice xMax] && [$wire yMin] >= [$slice yMin] && [$wire yMax] <= [$slice yMax]} {
        odb::dbSBox_destroy $wire
      }
    }
  }
}'
expect_failure open_grid flow/global_place.tcl "power grid"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
