#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/encoder/unit"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
options="--binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --assert -j 4"
failures=0

mkdir -p "$build"
cd "$root" || exit 1

fail() {
  echo "FAIL: $1"
  failures=$((failures + 1))
}

# LOOP ARITHMETIC, EVERY SAMPLE, PREDICTION AND STEP
if verilator $options --top-module loop_tb -Mdir "$build/loop" \
    rtl/fbc_pkg.sv rtl/fbc_reconstruct.sv rtl/fbc_loop.sv tests/unit/encoder/loop_tb.sv >"$build/loop.build.log" 2>&1; then
  "$build/loop/Vloop_tb" >"$build/loop.log" 2>&1
  if ! grep -q "LOOP PASS" "$build/loop.log" || grep -q "LOOP FAIL" "$build/loop.log"; then
    fail "loop arithmetic (see $build/loop.log)"
  fi
else
  fail "loop bench did not build (see $build/loop.build.log)"
fi

# The same check must reject a correction taken as 11-bit signed, where 1024 reads as -1024.
mkdir -p "$build/narrow"
sed 's/{delta\[11\], delta}/{{2{delta[10]}}, delta[10:0]}/' rtl/fbc_reconstruct.sv >"$build/narrow/fbc_reconstruct.sv"
if cmp -s rtl/fbc_reconstruct.sv "$build/narrow/fbc_reconstruct.sv"; then
  fail "narrow correction could not be made"
elif verilator $options --top-module loop_tb -Mdir "$build/narrow/obj" \
    rtl/fbc_pkg.sv "$build/narrow/fbc_reconstruct.sv" rtl/fbc_loop.sv tests/unit/encoder/loop_tb.sv >"$build/narrow.build.log" 2>&1; then
  if "$build/narrow/obj/Vloop_tb" >"$build/narrow.log" 2>&1; then
    fail "loop bench passed a narrow correction"
  fi
else
  fail "narrow loop bench did not build"
fi

# ENCODER AGAINST THE REFERENCE RECORDS
files="rtl/fbc_pkg.sv rtl/fbc_reconstruct.sv rtl/fbc_predictor.sv rtl/fbc_linebuf_ram.sv rtl/fbc_linebuf_window.sv
  rtl/fbc_loop.sv rtl/fbc_group_builder.sv rtl/fbc_rate_control.sv rtl/fbc_packer.sv rtl/fbc_encoder.sv"
if ! verilator $options --top-module encoder_tb -Mdir "$build/encoder" $files \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tests/unit/encoder/encoder_tb.sv >"$build/encoder.build.log" 2>&1; then
  fail "encoder bench did not build (see $build/encoder.build.log)"
else
  run=0
  while read -r arguments; do
    run=$((run + 1))
    log="$build/encoder.$run.log"
    echo "$arguments" >"$log"
    timeout 300 "$build/encoder/Vencoder_tb" $arguments >>"$log" 2>&1
    status=$?
    if [ $status -ne 0 ] || ! grep -q "ENCODER PASS" "$log" || grep -q "ENCODER FAIL" "$log"; then
      fail "encoder $arguments (see $log)"
    else
      echo "pass: encoder $arguments ($(grep -h FIGURE "$log" | tr '\n' ' '))"
    fi
  done <<RUNS
+cases=workload,noise,burst,steps,flat
+cases=frame_z,frame_a,frame_a +gate=1
+cases=workload,noise,burst +gaps=1 +gate=1 +seed=2
+cases=burst,steps,noise +gaps=2 +gate=1 +seed=3
+cases=noise,frame_a +reset_line=5 +gaps=1 +gate=1 +seed=4
+cases=burst +reset_line=0 +gaps=2 +seed=5
RUNS
fi

if [ $failures -ne 0 ]; then
  echo "encoder unit tests: $failures failed"
  exit 1
fi
echo "encoder unit tests: all passed"
