#!/usr/bin/env bash
# Register port main-reset test

source "$(dirname "$0")/common.sh"
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/.." && pwd)

[ $# -eq 2 ] || [ $# -eq 3 ] || fail "usage: port_reset.sh OUT_DIR rtl|premend|bitwise [held|split]"
view=$2
test=${3:-held}
out=$1/$view.$test
case "$view" in
  rtl) port=$repo/rtl/vrc_cfg_port.sv ;;
  premend) port=$repo/tests/cases/vrc_cfg_port_premend.sv ;;
  bitwise) port=$repo/tests/cases/vrc_cfg_port_bitwise.sv ;;
  *) fail "unknown view $view, expected rtl, premend or bitwise" ;;
esac
case "$test" in
  held | split) ;;
  *) fail "unknown test $test, expected held or split" ;;
esac
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.vvp "$out"/registers.txt "$out"/port_reset_registers.svh

# Collect the RTL in the design file's order, with the view's register port
require "$repo/design.json"
design=$(cd "$repo" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json does not list the RTL"
sources=()
for file in $design; do
  if [ "$file" = rtl/vrc_cfg_port.sv ]; then
    sources+=("$port")
  else
    sources+=("$repo/$file")
  fi
done
printf '%s\n' "${sources[@]}" | grep -qx "$port" || fail "design.json does not list rtl/vrc_cfg_port.sv"
bench=$repo/tests/vrc_core_port_reset_tb.sv
require "${sources[@]}" "$bench" "$here/clock_gates.v" $SRAM_FILES

# List the registers on cfg_clk and write the bench's access to them
#
# The registers are every always_ff on the clock and both flops of each synchronizer on it. Those of an
# enumerated type are deposited after E rather than forced.
listing=$(python3 - "$port" "$out/port_reset_registers.svh" <<'EOF'
import os
import re
import sys

text = re.sub(r"//[^\n]*", "", open(sys.argv[1]).read())
names = []

for header in re.finditer(r"always_ff\s*@\(\s*posedge\s+cfg_clk\b[^)]*\)", text):
    body = text[header.end():]
    if not re.match(r"\s*begin\b", body):
        sys.exit(f"an always_ff on cfg_clk without begin at offset {header.start()}")
    depth = 0
    for token in re.finditer(r"\b(begin|end)\b|(\w+)\s*(?:\[[^\]]*\]\s*)?<=", body):
        if token.group(1) == "begin":
            depth += 1
        elif token.group(1) == "end":
            depth -= 1
            if depth == 0:
                break
        elif token.group(2) not in names:
            names.append(token.group(2))

for instance in re.finditer(r"\bvrc_sync\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)\s*;", text):
    if re.search(r"\.clk\s*\(\s*cfg_clk\s*\)", instance.group(2)):
        names += [instance.group(1) + ".meta", instance.group(1) + ".q"]

enum_types = re.findall(r"typedef\s+enum\b[^{]*\{[^}]*\}\s*(\w+)\s*;", text)
enums = [name for name in names
         if re.search(r"^\s*(?:%s)\s+%s\s*;" % ("|".join(enum_types) or "$^", re.escape(name)), text, re.M)]

def cases(lines, default):
    return "".join(f"      {line}\n" for line in lines) + f"      default: {default}\n"

paths = {name: "u_dut.u_cfg_port." + name for name in names}
with open(sys.argv[2], "w") as include:
    include.write(f"""// Registers of {os.path.basename(sys.argv[1])} on cfg_clk

  localparam int REGISTER_COUNT = {len(names)};

  function automatic string register_name(int index);
    case (index)
{cases([f'{index}: return "{name}";' for index, name in enumerate(names)], 'return "";')}    endcase
  endfunction

  function automatic bit register_enum(int index);
    case (index)
{cases([f"{names.index(name)}: return 1'b1;" for name in enums], "return 1'b0;")}    endcase
  endfunction

  function automatic logic [63:0] register_value(int index);
    case (index)
{cases([f"{index}: return 64'({paths[name]});" for index, name in enumerate(names)], "return 'x;")}    endcase
  endfunction

  task automatic force_register(int index);
    case (index)
{cases([f"{index}: force {paths[name]} = held_value[$bits({paths[name]})-1:0];"
        for index, name in enumerate(names) if name not in enums], ";")}    endcase
  endtask

  task automatic release_register(int index);
    case (index)
{cases([f"{index}: release {paths[name]};" for index, name in enumerate(names) if name not in enums], ";")}    endcase
  endtask

  task automatic deposit_register(int index);
    case (index)
{cases([f"{names.index(name)}: $deposit({paths[name]}, held_value[$bits({paths[name]})-1:0]);" for name in enums],
       ";")}    endcase
  endtask
""")

print(" ".join(names))
print(" ".join(enums))
EOF
) || fail "cannot list the cfg_clk registers of $port"
registers=$(sed -n 1p <<< "$listing")
enums=$(sed -n 2p <<< "$listing")
register_count=$(wc -w <<< "$registers")
for name in request_level cfg_ack cfg_rdata port_state u_ack_sync.q u_main_up_sync.q; do
  [[ " $registers " == *" $name "* ]] || fail "the cfg_clk registers of $port do not include $name"
done
echo "port reset: $view view, $register_count cfg_clk registers: $registers"
echo "port reset: enumerated, deposited after E: ${enums:-none}"

# The pre-change port must fail in the two cases of the fault, a held request level and a held acknowledge.
#
# The split test reads ID with E at the acknowledge edge and lets the reset reach only the cfg_rdata bits
# outside each mask at E. Those inside it take their value without the assertion.
accesses="read write"
if [ "$test" = split ]; then
  afters="2 3 4"
  accesses=read
  candidates=cfg_rdata
  split_masks="ffff0000 0000ffff aaaaaaaa 55555555 40000000 00000001"
elif [ "$view" = rtl ]; then
  afters="0 1 2 3"
  candidates=$registers
else
  afters=2
  candidates="request_level cfg_ack"
fi
starts="3.1 5.0"
periods="8.333 8.0"

# Build once, with the held register chosen at run time
vvp_file=$out/port_reset.vvp
echo "port reset: building the bench"
run_limited 300 "$out/build.log" iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -I "$out" \
  -o "$vvp_file" -s vrc_core_port_reset_tb "$bench" "${sources[@]}" "$here/clock_gates.v" $SRAM_FILES \
  || { tail -20 "$out/build.log"; fail "the bench does not build"; }

# Run in the background, at most PORT_RESET_JOBS at a time, with a time-out added to the run's own log
jobs_limit=${PORT_RESET_JOBS:-8}
launch() {
  local log=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_limit" ]; do
    wait -n
  done
  run_limited 120 "$log" vvp -n "$vvp_file" "$@" >> "$log" &
}

scenarios=()
for after in $afters; do
  for access in $accesses; do
    for start in $starts; do
      for period in $periods; do
        scenarios+=("$after $access $start $period")
      done
    done
  done
done

# Run each case without the assertion and with it, nothing held
echo "port reset: ${#scenarios[@]} cases (AFTER, access, cfg_clk start ns / clk period ns), reference and unheld runs"
for scenario in "${scenarios[@]}"; do
  read -r after access start period <<< "$scenario"
  key=$after.$access.$start.$period
  options=("+after=$after" "+access=$access" "+cfg_start_ns=$start" "+period_ns=$period")
  launch "$out/$key.reference.log" "${options[@]}" +no_reset
  launch "$out/$key.none.log" "${options[@]}"
done
wait

# Read the values just after E from a log, and fail on any missing, repeated or unknown register
declare -A before_values=() reference_values=() reset_values=() recorded=()
read_values() {
  local log=$1 key=$3 name before after rest count=0
  local -n values=$2
  while read -r name before after rest; do
    [[ " $registers " == *" $name "* && $after =~ ^[0-9a-fxz]+$ && -z $rest ]] || return 1
    [ -z "${values[$key.$name]+set}" ] || return 1
    values[$key.$name]=$after
    before_values[$key.$name]=$before
    count=$((count + 1))
  done < <(sed -n 's/^PORT RESET VALUE //p' "$log")
  [ "$count" -eq "$register_count" ]
}

verdict_of() {
  local verdict
  verdict=$(grep -m1 '^PORT RESET \(PASS\|FAIL\)' "$1")
  case "$verdict" in
    "PORT RESET PASS"*) echo PASS ;;
    "PORT RESET FAIL: precondition"* | "PORT RESET FAIL: hold"* | "PORT RESET FAIL: setup"*)
      echo "UNDECIDED ${verdict#PORT RESET FAIL: }" ;;
    "") echo "UNDECIDED no verdict in $1" ;;
    *) echo "FAIL ${verdict#PORT RESET FAIL: }" ;;
  esac
}

# Hold each register that the assertion moves at E, at its value without the assertion
passes=()
failures=()
undecided=()
not_held=()
declare -A moved_count=() held_runs=()
split_cases=0
echo "after access start period register before reference reset status" > "$out/registers.txt"
for scenario in "${scenarios[@]}"; do
  read -r after access start period <<< "$scenario"
  key=$after.$access.$start.$period
  label="after=$after $access $start/$period"
  reference_log=$out/$key.reference.log
  if [ "$test" = split ] && grep -q '^PORT RESET FAIL: precondition: cfg_ack 1 just before E' "$reference_log"; then
    echo "port reset: $label: acknowledged before E, not split"
    continue
  fi
  if ! grep -q '^PORT RESET REFERENCE' "$reference_log" || grep -q '^PORT RESET FAIL' "$reference_log" \
      || ! read_values "$reference_log" reference_values "$key" \
      || ! read_values "$out/$key.none.log" reset_values "$key"; then
    undecided+=("$label reference")
    echo "port reset: $label: UNDECIDED the reference or unheld run of $key cannot be parsed"
    continue
  fi
  recorded[$key]=1
  moved=()
  for name in $registers; do
    status="not moved"
    if [ "${reference_values[$key.$name]}" != "${reset_values[$key.$name]}" ]; then
      status=moved
      moved+=("$name")
      moved_count[$after.$name]=$((${moved_count[$after.$name]:-0} + 1))
    fi
    echo "$after $access $start $period $name ${before_values[$key.$name]} ${reference_values[$key.$name]}" \
      "${reset_values[$key.$name]} $status" >> "$out/registers.txt"
  done
  if [ "$test" = split ]; then
    if [ "${before_values[$key.cfg_ack]}" != 0 ] || [ "${reference_values[$key.cfg_ack]}" != 1 ]; then
      echo "port reset: $label: E is not the acknowledge edge, not split"
      continue
    fi
    reference=${reference_values[$key.cfg_rdata]}
    reset=${reset_values[$key.cfg_rdata]}
    if ! [[ $reference =~ ^[0-9a-f]+$ && $reset =~ ^[0-9a-f]+$ ]]; then
      undecided+=("$label split")
      echo "port reset: $label: UNDECIDED cfg_rdata after E is $reference without and $reset with the assertion"
      continue
    fi
    split_cases=$((split_cases + 1))
    for mask in $split_masks; do
      value=$(printf '%x' $(((0x$reference & 0x$mask) | (0x$reset & ~0x$mask & 0xffffffff))))
      echo "port reset: $label: cfg_rdata $reference without the assertion, $reset with it, $value split by $mask"
      held_runs[$key.cfg_rdata.$mask]=1
      launch "$out/$key.cfg_rdata.$mask.log" "+after=$after" "+access=$access" "+cfg_start_ns=$start" \
        "+period_ns=$period" "+hold=cfg_rdata" "+hold_value=$value"
    done
    continue
  fi
  for name in $candidates; do
    if [[ " ${moved[*]} " == *" $name "* ]]; then
      held_runs[$key.$name]=1
      launch "$out/$key.$name.log" "+after=$after" "+access=$access" "+cfg_start_ns=$start" "+period_ns=$period" \
        "+hold=$name" "+hold_value=${reference_values[$key.$name]}"
    elif [ "$view" != rtl ]; then
      not_held+=("$label $name")
      echo "port reset: $label $name: UNDECIDED not moved by the reset at E in the pre-change port, so it is not held"
    fi
  done
done
echo "port reset: ${#held_runs[@]} held runs"
run_names=$candidates
if [ "$test" = split ]; then
  run_names=$(for mask in $split_masks; do echo "cfg_rdata.$mask"; done)
  [ "$split_cases" -gt 0 ] || undecided+=("split: no case has its acknowledge at E")
fi
wait

# Collect the verdicts
for scenario in "${scenarios[@]}"; do
  read -r after access start period <<< "$scenario"
  key=$after.$access.$start.$period
  label="after=$after $access $start/$period"
  [ -n "${recorded[$key]+set}" ] || continue
  for name in none $run_names; do
    [ "$name" = none ] || [ -n "${held_runs[$key.$name]+set}" ] || continue
    run="$label ${name/none/nothing} held"
    [ "$test" = split ] && [ "$name" != none ] && run="$label cfg_rdata split by ${name#cfg_rdata.}"
    verdict=$(verdict_of "$out/$key.$name.log")
    echo "port reset: $run: $verdict"
    case "$verdict" in
      PASS) [ "$name" = none ] && [ "$view" != rtl ] || passes+=("$run") ;;
      FAIL*) failures+=("$run") ;;
      *) undecided+=("$run") ;;
    esac
  done
done

# Registers held and not moved, for each AFTER
for after in $afters; do
  total=0
  for scenario in "${scenarios[@]}"; do
    [ "${scenario%% *}" = "$after" ] && total=$((total + 1))
  done
  held=()
  still=()
  for name in $registers; do
    count=${moved_count[$after.$name]:-0}
    if [ "$count" -gt 0 ]; then
      held+=("$name ($count of $total)")
    else
      still+=("$name")
    fi
  done
  echo "port reset: after=$after moved by the reset at E: $(IFS=,; echo "${held[*]:-none}" | sed 's/,/, /g')"
  echo "port reset: after=$after not moved by the reset at E in any case: ${still[*]:-none}"
done

runs=$((${#passes[@]} + ${#failures[@]} + ${#undecided[@]}))
[ "$test" = held ] || echo "port reset: $split_cases cases with the acknowledge at E, cfg_rdata split by each of $split_masks"
[ ${#undecided[@]} -eq 0 ] || fail "${#undecided[@]} runs did not set up or record the cut (UNDECIDED above)"
if [ "$view" = rtl ]; then
  [ ${#failures[@]} -eq 0 ] || fail "${#failures[@]} of $runs runs failed (FAIL above)"
  echo "PASS: the register port passes all $runs main-reset runs in ${#scenarios[@]} cases"
else
  [ ${#not_held[@]} -eq 0 ] \
    || fail "the reset does not move the register to hold in ${#not_held[@]} runs (UNDECIDED above)"
  [ ${#passes[@]} -eq 0 ] || fail "the test passed $(basename "$port") in ${#passes[@]} of $runs runs (PASS above)"
  [ ${#failures[@]} -gt 0 ] || fail "no held run of $(basename "$port") failed"
  echo "PASS: the test refuses $(basename "$port") in all $runs held runs"
fi
