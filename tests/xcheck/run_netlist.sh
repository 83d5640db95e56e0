#!/usr/bin/env bash
set -u
netlist=${1:-}
[ -z "$netlist" ] || netlist=$(realpath -s "$netlist")
cd "$(dirname "$0")/../.."
netlist=${netlist:-build/luquillo_fbc/6_final.v}
[ -f "$netlist" ] || { echo "missing $netlist"; echo "0 passed, 1 failed"; exit 1; }

# The netlist is copied, since its build folder may be rebuilt meanwhile.
# Each netlist folder has a work folder of its own.
build=build/xcheck_net/$(basename "$(dirname "$(realpath -s "$netlist")")")
mkdir -p "$build"
cp "$netlist" "$build/netlist.v"
if ! python3 tests/xcheck/gate_list.py "$build/netlist.v" "$build/gates.sv" > "$build/gates.log" 2>&1; then
  cat "$build/gates.log"
  echo "0 passed, 1 failed"
  exit 1
fi

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
{
  echo "$build/netlist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$build/gates.sv"
  echo tests/xcheck/xcheck_net_tb.sv
} > "$build/files.f"

while read -r file; do
  [ -f "$file" ] || { echo "missing $file"; echo "0 passed, 1 failed"; exit 1; }
done < "$build/files.f"

echo "${1:-$netlist}: $(cat "$build/gates.log")"

passed=0
failed=0

# simulate NAME PLUSARGS...: runs one scenario into $build/NAME.log and sets
# status and seconds.
simulate() {
  local name=$1 start
  shift
  start=$(date +%s)
  timeout 900 tools/xcheck.sh --netlist "$build/files.f" xcheck_net_tb "$@" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
}

# SCENARIOS
# Frames of two lines: the second is the first to read the line above from
# the line-buffer SRAMs, whose contents start unknown and reach the enables
# of the encoders' gates; with one line about 65 gates never open.
for scenario in codec bus both; do
  case $scenario in
    codec) what="codec_rst_n alone" ;;
    bus) what="hresetn alone" ;;
    both) what="both resets" ;;
  esac
  simulate "$scenario" "+scenario=$scenario" +lines=2
  log=$build/$scenario.log
  if [ $status = 0 ] && grep -q "^XCHECK NET PASS" "$log" && ! grep -q -E 'XCHECK NET FAIL|ERROR|rror:' "$log"; then
    opened=$(sed -n 's/^clock gates opened: //p' "$log")
    beats=$(grep -m 1 -o '[0-9]* panel beats.*' "$log")
    echo "pass $what: every clock gate and control output known; $beats, $opened gates opened (${seconds} s)"
    passed=$((passed + 1))
  else
    summary=$(grep -m 1 -o 'XCHECK NET FAIL: .*' "$log" | sed 's/^XCHECK NET FAIL: [a-z]*, //')
    echo "FAIL $what: ${summary:-no verdict}, see $log (${seconds} s)"
    grep -m 8 -E 'clock gate .* is [xz]' "$log" | sed 's/^/       /'
    grep -m 3 -E '^[0-9.]+ ns: [a-z_]+(\[[0-9]\])? is [xz]' "$log" | sed 's/^/       /'
    grep -m 3 -E 'did not reach|^lines:|rror' "$log" | grep -v 'XCHECK NET FAIL' | sed 's/^/       /'
    failed=$((failed + 1))
  fi
done

# CONTROLS
# Each alone-scenario without its own reset must fail.
for control in codec bus; do
  simulate "no_$control" "+scenario=$control" +lines=2 "+skip_${control}_reset"
  log=$build/no_$control.log
  if [ $status != 0 ] && grep -q "XCHECK NET FAIL" "$log"; then
    echo "pass without the $control reset: $(grep -m 1 -o 'XCHECK NET FAIL: .*' "$log" | sed 's/^XCHECK NET FAIL: [a-z]*, //') (${seconds} s)"
    passed=$((passed + 1))
  else
    echo "FAIL without the $control reset: the check did not notice, see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
