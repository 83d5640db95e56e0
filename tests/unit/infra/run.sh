#!/bin/bash
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/infra/unit}
RTL=$ROOT/rtl
TESTS=$ROOT/tests/unit/infra
mkdir -p "$BUILD"

if ! command -v verilator > /dev/null; then
  echo "FAIL verilator not found"
  exit 1
fi

failures=0

run_bench() {
  local top=$1
  shift
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" -Mdir "$BUILD/$top" "$@" > "$BUILD/$top.build.log" 2>&1; then
    echo "FAIL build of $top (see $BUILD/$top.build.log)"
    failures=$((failures + 1))
    return
  fi
  timeout 120 "$BUILD/$top/V$top" > "$BUILD/$top.log" 2>&1
  local status=$?
  grep -E "FIGURE|BENCH|%Error" "$BUILD/$top.log"
  if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$BUILD/$top.log" || grep -q "BENCH FAIL\|%Error" "$BUILD/$top.log"; then
    echo "FAIL $top (see $BUILD/$top.log)"
    failures=$((failures + 1))
  else
    echo "PASS $top"
  fi
}

run_bench fbc_ahb_regs_tb \
  "$RTL/fbc_sync.sv" "$RTL/fbc_reset_sync.sv" "$RTL/fbc_codec_link.sv" "$RTL/fbc_ahb_regs.sv" \
  "$TESTS/fbc_ahb_regs_tb.sv"

run_bench fbc_config_handshake_tb \
  "$RTL/fbc_sync.sv" "$RTL/fbc_reset_sync.sv" "$RTL/fbc_codec_link.sv" "$RTL/fbc_ahb_regs.sv" \
  "$TESTS/fbc_config_handshake_tb.sv"

run_bench fbc_sequencing_tb \
  "$RTL/fbc_pkg.sv" "$RTL/fbc_distributor.sv" "$RTL/fbc_ctrl.sv" \
  "$TESTS/fbc_sequencing_tb.sv"

run_bench fbc_collector_tb \
  "$RTL/fbc_collector.sv" "$TESTS/fbc_collector_tb.sv"

if [ $failures -ne 0 ]; then
  echo "FAIL $failures bench(es)"
  exit 1
fi
echo "PASS all"
