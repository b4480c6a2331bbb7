#!/usr/bin/env bash
# Scan shift simulation through every chain

source "$(dirname "$0")/common.sh"
here=$(cd "$(dirname "$0")" && pwd)

[ $# -eq 4 ] || fail "usage: scan_shift.sh PIPE_ODB CORE_ODB CELL_MODELS OUT_DIR"
pipe_odb=$1
core_odb=$2
cells=$3
out=$4
require "$pipe_odb" "$core_odb" "$cells" "$here/clock_gates.v" "$here/scan_shift_tb.sv" $SRAM_FILES
mkdir -p "$out"

# Write each level's netlist and trace its chains in the database
for level in vrc_pipe vrc_core; do
  odb=$pipe_odb
  [ $level = vrc_core ] && odb=$core_odb
  echo "scan: tracing the chains of $level in $odb"
  ODB=$odb NETLIST=$out/$level.v CHAINS=$out/$level.chains \
    run_limited 600 "$out/$level.chains.log" openroad -exit -no_splash "$here/scan_chains.tcl" \
    || { tail -5 "$out/$level.chains.log"; fail "chain trace of $level failed"; }
  grep '^chains:' "$out/$level.chains.log"
done

# Add each partition chain's length to the top chains that pass through it
declare -A pipe_length
while read -r chain flops through; do
  [[ $chain =~ ^[0-9]+$ && $flops =~ ^[0-9]+$ && -z $through ]] || fail "unparsed line in vrc_pipe.chains: $chain $flops $through"
  pipe_length[$chain]=$flops
done < "$out/vrc_pipe.chains"
: > "$out/vrc_pipe.lengths"
for chain in $(seq 0 3); do
  [ -n "${pipe_length[$chain]:-}" ] || fail "vrc_pipe has no chain $chain"
  printf '%x\n' "${pipe_length[$chain]}" >> "$out/vrc_pipe.lengths"
done

: > "$out/vrc_core.lengths"
expected=0
while read -r chain flops through; do
  [[ $chain =~ ^[0-9]+$ && $flops =~ ^[0-9]+$ ]] || fail "unparsed line in vrc_core.chains: $chain $flops $through"
  [ "$chain" -eq "$expected" ] || fail "vrc_core.chains lists chain $chain where $expected was expected"
  total=$flops
  for part in ${through//,/ }; do
    [[ $part =~ ^u_pipe[0-3]:([0-3])$ ]] || fail "unparsed partition chain $part in vrc_core.chains"
    total=$((total + pipe_length[${BASH_REMATCH[1]}]))
  done
  echo "scan: vrc_core chain $chain is $total flops long"
  printf '%x\n' "$total" >> "$out/vrc_core.lengths"
  expected=$((expected + 1))
done < "$out/vrc_core.chains"
[ "$expected" -eq 19 ] || fail "vrc_core has $expected chains, not 19"

# Simulate each level: the partition alone, then the top with the partitions' netlist
for level in vrc_pipe vrc_core; do
  define=LEVEL_PIPE
  netlists=$out/vrc_pipe.v
  if [ $level = vrc_core ]; then
    define=LEVEL_CORE
    netlists="$out/vrc_core.v $out/vrc_pipe.v"
  fi
  echo "scan: building the $level shift simulation"
  run_limited 600 "$out/$level.build.log" iverilog -g2012 -DFUNCTIONAL -D$define -o "$out/$level.vvp" \
    -s scan_shift_tb "$here/scan_shift_tb.sv" $netlists "$cells" "$here/clock_gates.v" $SRAM_FILES \
    || { tail -20 "$out/$level.build.log"; fail "$level shift simulation does not build"; }
  echo "scan: shifting through every chain of $level"
  run_limited 1800 "$out/$level.sim.log" vvp -n "$out/$level.vvp" "+lengths=$out/$level.lengths"
  grep '^shift:' "$out/$level.sim.log"
  grep -q '^SHIFT PASS' "$out/$level.sim.log" || fail "$level: $(grep -m1 '^SHIFT FAIL\|^FAIL' "$out/$level.sim.log" || echo 'no verdict in the log')"
  grep '^SHIFT PASS' "$out/$level.sim.log"
done
echo "scan: PASS"
