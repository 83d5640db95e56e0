#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
root=$PWD
build=$root/build/tb
mkdir -p "$build"

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

# SOURCES AND RUNS
mapfile -t design < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"]))')
mapfile -t bench < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["bench"]["plusargs"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

if [ $# -gt 0 ]; then
  chosen=()
  for name in "$@"; do
    match=$(printf '%s\n' "${runs[@]}" | grep -E -- "\+test=$name( |$)" | head -1)
    chosen+=("${match:-+test=$name}")
  done
  runs=("${chosen[@]}")
fi

for file in "${models[@]}"; do
  [ -f "$file" ] || { echo "missing kit model $file"; echo "0 passed, 1 failed"; exit 1; }
done

# BUILD
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module "$top" --Mdir "$build/obj" -o bench \
    "${design[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# RUNS
run_one() {
  local index=$1 plusargs=$2 log start status
  log=$build/run$index.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period > "$log" 2>&1
  status=$?
  echo "$status $(echo "$(date +%s.%N) - $start" | bc)" > "$log.status"
}

index=0
for plusargs in "${runs[@]}"; do
  run_one $index "$plusargs" &
  index=$((index + 1))
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do wait -n; done
done
wait

passed=0
failed=0
index=0
for plusargs in "${runs[@]}"; do
  log=$build/run$index.log
  read -r status seconds < "$log.status"
  verdict=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^\s*$' | tail -1)
  summary=$(grep -m 1 '^test ' "$log" | sed 's/^test [^:]*: //')
  figure=$(grep -m 1 '^FIGURE ' "$log")
  if [ "$status" = 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %-40s %6.1f s  %s %s\n' "$result" "$plusargs" "$seconds" "${summary:-no summary}" "$figure"
  if [ $result = FAIL ]; then
    grep -m 3 -E 'ERROR|%Error|BENCH FAIL' "$log" | sed 's/^/       /'
    echo "       log: $log"
  fi
  index=$((index + 1))
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
