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

# BUILD
# The netlist takes minutes to compile, so the bench is rebuilt only when
# the content of the netlist, the bench or the cell models has changed. Each
# netlist has a build folder of its own beside it, so that one revision's
# binary never serves another's netlist.
binary=$build/obj/scan_shift
inputs=$(cat "$netlist" "$bench" "$cells" | sha256sum | cut -d' ' -f1)
start=$(date +%s)
if [ ! -x "$binary" ] || [ "$inputs" != "$(cat "$build/obj/inputs.sum" 2>/dev/null)" ]; then
  rm -f "$binary" "$build/obj/inputs.sum"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 4 \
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
start=$(date +%s)
timeout 1800 "$binary" +verilator+rand+reset+2 +verilator+seed+1 "${lengths[@]}" > "$build/run.log" 2>&1
status=$?
grep -E '^chain |^SCAN ' "$build/run.log"
echo "run $(( $(date +%s) - start )) s, exit $status"
[ "$status" = 0 ] && [ "$(grep -E '^SCAN (PASS|FAIL)$' "$build/run.log" | tail -1)" = "SCAN PASS" ]
