#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
netlist=${1:-build/luquillo_fbc/6_final.v}
stitch_log=${2:-$(dirname "$netlist")/reports/scan_stitch.log}
build=$(dirname "$netlist")/scan_shift
bench=tests/scan/scan_shift_tb.sv
mkdir -p "$build"

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
for file in "$netlist" "$stitch_log" "${models[@]}"; do
  [ -f "$file" ] || { echo "missing $file"; echo "SCAN FAIL"; exit 1; }
done

# The kit's sequential cells clock from delayed_* nets that only their specify
# blocks drive. Verilator ignores specify, so a copy with the plain pins is used.
cells=$build/sg13g2_stdcell.v
sed -E -e '/^\s*wire delayed_/d' -e 's/delayed_//g' "${models[3]}" > "$cells"
models[3]=$cells

# CHAIN LENGTHS
mapfile -t lengths < <(awk '$1 == "chain" && $3 == "on" && $6 == "flops," { print "+length" $2 "=" $5 }' "$stitch_log")
if [ "${#lengths[@]}" -ne 8 ]; then
  echo "expected 8 chains in $stitch_log, found ${#lengths[@]}"
  echo "SCAN FAIL"
  exit 1
fi

# CHAIN TRACE
# The bench finds a chain that mixes clocks only where the two clocks part,
# so every chain is also traced to one clock in the netlist. The simulation
# still runs after a failed trace, to report both.
libraries=()
for file in "${models[@]}"; do
  libraries+=(--library "$file")
done
python3 tests/scan/trace_chains.py "$netlist" "${libraries[@]}" --chains "${#lengths[@]}" \
  --constant scan_en=1 --constant test_mode=1 --stitch-log "$stitch_log" > "$build/trace.log" 2>&1
trace_status=$?
cat "$build/trace.log"
[ "$trace_status" = 0 ] && [ "$(tail -1 "$build/trace.log")" = "TRACE PASS" ] || trace_status=1

# BUILD
# The netlist takes minutes to compile, so the bench is rebuilt only when
# the content of the netlist, the bench or the cell models has changed. Each
# netlist has a build folder of its own beside it, so that one revision's
# binary never serves another's netlist. The C++ is compiled without
# optimization, because at the default level one file of the model was
# still compiling after 50 minutes, while the shift takes under a minute.
binary=$build/obj/scan_shift
inputs=$(cat "$netlist" "$bench" "$cells" | sha256sum | cut -d' ' -f1)
start=$(date +%s)
if [ ! -x "$binary" ] || [ "$inputs" != "$(cat "$build/obj/inputs.sum" 2>/dev/null)" ]; then
  rm -f "$binary" "$build/obj/inputs.sum"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
      --top-module scan_shift_tb --Mdir "$build/obj" -o scan_shift \
      "$netlist" "${models[@]}" "$bench" > "$build/build.log" 2>&1; then
    grep -m 5 '%Error' "$build/build.log"
    echo "build failed, see $build/build.log"
    echo "SCAN FAIL"
    exit 1
  fi
  cp "$cells" "$build/obj/cells.v"
  echo "$inputs" > "$build/obj/inputs.sum"
fi
echo "build $(( $(date +%s) - start )) s"

# RUN
# Each run moves hclk against codec_clk, by a quarter period each way, so
# that a chain that holds flops of both clocks drops a bit in one of them.
status=$trace_status
for lag in ${SCAN_HCLK_LAGS:-10 30}; do
  if ! [[ $lag =~ ^[0-9]+$ ]]; then
    echo "hclk lag $lag is not a whole number of ns"
    status=1
    continue
  fi
  start=$(date +%s)
  log=$build/run_lag$lag.log
  timeout 1800 "$binary" +verilator+rand+reset+2 +verilator+seed+1 +hclk_lag="$lag" "${lengths[@]}" > "$log" 2>&1
  code=$?
  grep -E '^hclk |^chain |^SCAN ' "$log"
  echo "run $(( $(date +%s) - start )) s, exit $code"
  if [ "$code" != 0 ] || [ "$(grep -E '^SCAN (PASS|FAIL)$' "$log" | tail -1)" != "SCAN PASS" ]; then
    status=1
  fi
done
[ "$status" = 0 ] && echo "SCAN PASS" || echo "SCAN FAIL"
exit $status
