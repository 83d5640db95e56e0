#!/bin/bash
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/fm/unit}
RTL=$ROOT/rtl
TESTS=$ROOT/tests/unit/fm
mkdir -p "$BUILD"

# The clock-gate wrapper instantiates a kit cell, so simulation uses a
# behavioural gate written into the build folder.
cat > "$BUILD/fbc_clock_gate.sv" <<'EOF'
module fbc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  logic open_latched;
  always_latch begin
    if (!clk) begin
      open_latched = enable || test_enable;
    end
  end
  assign gated_clk = clk && open_latched;
endmodule
EOF

COMMON="$RTL/fbc_pkg.sv $RTL/fbc_fifo.sv $RTL/fbc_skid_buffer.sv $RTL/fbc_round_robin.sv $RTL/fbc_line_tracker.sv"
MERGE="$COMMON $BUILD/fbc_clock_gate.sv $RTL/fbc_fm_write_queue.sv $RTL/fbc_fm_merge.sv $TESTS/fm_merge_tb.sv"
SPLIT="$COMMON $BUILD/fbc_clock_gate.sv $RTL/fbc_fm_read_buffer.sv $RTL/fbc_fm_split.sv $TESTS/fm_split_tb.sv"

failures=0

build() {
  local top=$1
  shift
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" -Mdir "$BUILD/$top" "$@" > "$BUILD/$top.build.log" 2>&1; then
    echo "FAIL build of $top (see $BUILD/$top.build.log)"
    failures=$((failures + 1))
    return 1
  fi
}

# A run passes when the bench prints PASS and exits with 0.
run() {
  local top=$1
  shift
  local log="$BUILD/$top.$(echo "$*" | sed 's/+//g; s/=/-/g; s/ /_/g').log"
  if [ ! -x "$BUILD/$top/V$top" ]; then
    echo "FAIL $top $* (not built)"
    failures=$((failures + 1))
    return
  fi
  timeout 300 "$BUILD/$top/V$top" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^PASS' "$log"; then
    echo "pass $top $* $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    echo "FAIL $top $* (status $status, see $log)"
    grep -m 3 -E 'FAIL|Assertion|Error' "$log" | sed 's/^/    /'
    failures=$((failures + 1))
  fi
}

# A bad input must make the named check fail.
expect_failure() {
  local top=$1
  local pattern=$2
  shift 2
  local log="$BUILD/$top.$(echo "$*" | sed 's/+//g; s/=/-/g; s/ /_/g').log"
  if [ ! -x "$BUILD/$top/V$top" ]; then
    echo "FAIL $top $* (not built)"
    failures=$((failures + 1))
    return
  fi
  timeout 300 "$BUILD/$top/V$top" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -- "$pattern" "$log"; then
    echo "caught $top $* ($pattern)"
  else
    echo "FAIL $top $* was not caught by '$pattern' (status $status, see $log)"
    failures=$((failures + 1))
  fi
}

# MERGE
if build fm_merge_tb $MERGE; then
  for seed in 1 2 3 4 5 6; do
    run fm_merge_tb +seed=$seed
  done
  run fm_merge_tb +test=rate +seed=7
  run fm_merge_tb +test=rate +seed=7 +peak_rate=100
  run fm_merge_tb +test=full +seed=8
  run fm_merge_tb +test=full +seed=9
  expect_failure fm_merge_tb 'unexpected address' +seed=1 +bad=address
  expect_failure fm_merge_tb 'data' +seed=1 +bad=padding
  expect_failure fm_merge_tb 'wr_line_done_first' +seed=1 +bad=first
  expect_failure fm_merge_tb 'no_overflow' +seed=1 +bad=drain
  expect_failure fm_merge_tb 'record_fits' +seed=1 +bad=long
  expect_failure fm_merge_tb 'frame_on_record_start' +seed=1 +bad=sof
  expect_failure fm_merge_tb 'push_with_space' +seed=1 +bad=space
  expect_failure fm_merge_tb 'grant_on_request' +seed=1 +bad=grant
  expect_failure fm_merge_tb 'one_grant' +seed=1 +bad=two_grants
  expect_failure fm_merge_tb 'pending_bound' +seed=1 +bad=pending
fi

# SPLIT
if build fm_split_tb $SPLIT; then
  for seed in 1 2 3 4 5 6; do
    run fm_split_tb +seed=$seed
  done
  run fm_split_tb +test=reset +seed=1
  run fm_split_tb +test=reset +seed=2
  run fm_split_tb +test=rate +seed=1
  run fm_split_tb +test=burst +seed=1
  run fm_split_tb +test=burst +seed=2
  run fm_split_tb +test=burst +seed=3 +latency=16 +bursting=3
  run fm_split_tb +test=burst +seed=1 +latency=16 +bursting=1
  run fm_split_tb +test=burst +seed=2 +latency=16 +bursting=1
  run fm_split_tb +test=burst +seed=1 +latency=12
  expect_failure fm_split_tb 'decoder' +seed=1 +bad=order
  expect_failure fm_split_tb 'beyond the limit' +seed=1 +bad=limit
  expect_failure fm_split_tb 'rd_line_done' +seed=1 +bad=line
  expect_failure fm_split_tb 'inside the drop window' +test=reset +seed=1 +bad=window
  expect_failure fm_split_tb 'return_expected' +seed=1 +bad=extra
  expect_failure fm_split_tb 'return_expected' +test=reset +seed=1 +bad=early
  expect_failure fm_split_tb 'credit_kept' +seed=1 +bad=credit
  expect_failure fm_split_tb 'quiet_window' +seed=1 +bad=quiet
  expect_failure fm_split_tb 'no_overflow\|tags_bounded' +seed=1 +bad=tags
  expect_failure fm_split_tb 'load_reserved' +seed=1 +bad=reserved
  expect_failure fm_split_tb 'no_underflow' +seed=1 +bad=underflow
  expect_failure fm_split_tb 'frame_after_frame' +seed=1 +bad=restart
fi

if [ $failures -ne 0 ]; then
  echo "$failures failure(s)"
  exit 1
fi
echo "all unit tests of the frame-memory merge and split passed"
