# Shell functions of the verification scripts

set -uo pipefail

fail() {
  echo "FAIL: $*"
  exit 1
}

require() {
  local path
  for path in "$@"; do
    [ -e "$path" ] || fail "missing input $path"
  done
}

# Run a command under a time limit with its output in a log; a time-out fails the script
run_limited() {
  local seconds=$1 log=$2
  shift 2
  timeout "$seconds" "$@" > "$log" 2>&1
  local status=$?
  if [ "$status" -eq 124 ]; then
    fail "$1 timed out after $seconds s (log $log)"
  fi
  return "$status"
}

# Copy each parasitics file with '/' as divider and the '/' inside flat cell
# names escaped, since sta would read those as hierarchy
rewrite_spef() {
  local source=$1 target=$2
  awk -f "$(dirname "${BASH_SOURCE[0]}")/../flow/spef_divider.awk" "$source" > "$target" || fail "cannot rewrite $source"
}

# SRAM models of the kit
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_FILES="$SRAM_MODELS/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $SRAM_MODELS/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $SRAM_MODELS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
