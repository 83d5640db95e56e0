#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
build=build/xcheck
mkdir -p "$build"

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
{
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo tests/xcheck/xcheck_tb.sv
} > "$build/files.f"

while read -r file; do
  [ -f "$file" ] || { echo "missing $file"; echo "0 passed, 1 failed"; exit 1; }
done < "$build/files.f"

passed=0
failed=0

# RESET CHECK
tools/xcheck.sh "$build/files.f" xcheck_tb > "$build/reset.log" 2>&1
status=$?
if [ $status = 0 ] && [ "$(grep -v -i warning "$build/reset.log" | tail -1)" = "XCHECK PASS" ]; then
  echo "pass both resets: no control output unknown"
  passed=$((passed + 1))
else
  echo "FAIL both resets: see $build/reset.log"
  grep -m 5 -E ' is [xz]|ERROR|rror' "$build/reset.log" | sed 's/^/       /'
  failed=$((failed + 1))
fi

# CONTROLS
for reset in codec bus; do
  tools/xcheck.sh "$build/files.f" xcheck_tb "+skip_${reset}_reset" > "$build/no_$reset.log" 2>&1
  status=$?
  if [ $status != 0 ] && grep -q "XCHECK FAIL" "$build/no_$reset.log"; then
    echo "pass without the $reset reset: $(grep -m 1 -o '[0-9]* unknown control outputs' "$build/no_$reset.log")"
    passed=$((passed + 1))
  else
    echo "FAIL without the $reset reset: the check did not notice, see $build/no_$reset.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
