#!/bin/bash
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/decoder/unit}
RTL=$ROOT/rtl
TESTS=$ROOT/tests/unit/decoder
STREAMS=$BUILD/streams
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD" "$STREAMS"
cd "$ROOT" || exit 1

CASES="workload noise burst steps frame_a frame_z flat"
DESIGN="$RTL/fbc_pkg.sv $RTL/fbc_predictor.sv $RTL/fbc_reconstruct.sv $RTL/fbc_fifo.sv $RTL/fbc_linebuf_ram.sv
  $RTL/fbc_linebuf_window.sv $RTL/fbc_residual_slicer.sv $RTL/fbc_record_scanner.sv $RTL/fbc_unpacker.sv
  $RTL/fbc_decoder_loop.sv $RTL/fbc_decoder.sv"
MODELS="$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

failures=0

fail() {
  echo "FAIL $1"
  failures=$((failures + 1))
}

# STREAMS
# Each case's records of one segment with its expected pixels, all-ones records at the start of
# a stream and in the middle of a frame, and random groups of every width.
streams_made=1
for name in $CASES; do
  for segment in 0 1 2; do
    python3 "$TESTS/make_streams.py" --out "$STREAMS/${name}_s$segment" --case "$name" --segment "$segment" \
      || streams_made=0
  done
done
python3 "$TESTS/make_streams.py" --out "$STREAMS/ones_first" --case noise --segment 0 --ones first || streams_made=0
python3 "$TESTS/make_streams.py" --out "$STREAMS/ones_middle" --case burst --segment 2 --ones middle || streams_made=0
for seed in 1 2; do
  python3 "$TESTS/make_streams.py" --out "$STREAMS/widths$seed" --synthetic "$seed" || streams_made=0
done
[ $streams_made -eq 1 ] || fail "streams could not be made from tests/cases"

build() {
  local folder=$1
  shift
  if ! verilator --binary --timing --assert -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module decoder_tb -Mdir "$folder" "$@" $MODELS "$TESTS/decoder_tb.sv" > "$folder.build.log" 2>&1; then
    fail "build of $folder (see $folder.build.log)"
    return 1
  fi
}

# A run passes when the bench prints PASS and exits with 0.
run() {
  local binary=$1
  local stream=$2
  shift 2
  local log="$BUILD/$stream.$(echo "$*" | tr ' +=' '_..').log"
  if [ ! -x "$binary" ]; then
    fail "$stream $* (not built)"
    return
  fi
  timeout 300 "$binary" +stream="$STREAMS/$stream" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^PASS' "$log"; then
    echo "pass $stream $* $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    fail "$stream $* (status $status, see $log)"
    grep -m 3 -E 'FAIL|Assertion|Error' "$log" | sed 's/^/    /'
  fi
}

# A bad input must make the named check fail.
expect_failure() {
  local binary=$1
  local stream=$2
  local pattern=$3
  shift 3
  local variant=${binary#$BUILD/}
  local log="$BUILD/bad.${variant%%/*}.$stream.$(echo "$*" | tr ' +=' '_..').log"
  if [ ! -x "$binary" ]; then
    fail "$stream $* (not built)"
    return
  fi
  timeout 300 "$binary" +stream="$STREAMS/$stream" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -E -- "$pattern" "$log"; then
    echo "caught $stream $* ($pattern)"
  else
    fail "$stream $* was not caught by '$pattern' (status $status, see $log)"
  fi
}

# DECODER
bench=$BUILD/decoder_tb/Vdecoder_tb
if build "$BUILD/decoder_tb" $DESIGN; then
  seed=1
  for name in $CASES; do
    for segment in 0 1 2; do
      run "$bench" "${name}_s$segment" +seed=$seed
      seed=$((seed + 1))
    done
    run "$bench" "${name}_s0" +seed=$seed +ready=25 +gap=60 +pause=3
    run "$bench" "${name}_s2" +test=rate
  done
  run "$bench" ones_first +seed=31
  run "$bench" ones_middle +seed=32 +ready=40
  run "$bench" ones_first +test=rate
  run "$bench" widths1 +seed=33
  run "$bench" widths2 +seed=34 +ready=30 +gap=40
  run "$bench" widths1 +test=rate

  expect_failure "$bench" noise_s0 'pixel mismatch' +seed=1 +bad=pixel
  expect_failure "$bench" noise_s0 'pixel mismatch' +seed=1 +bad=word
  expect_failure "$bench" noise_s0 'record_first_word' +seed=1 +bad=short
  expect_failure "$bench" noise_s0 'no_overflow' +seed=1 +bad=credit
  expect_failure "$bench" flat_s0 'a line took' +test=rate +line_limit=300
fi

# BROKEN DECODERS
# A busy that forgets the pixels in flight lets the gate close on them, and a scanner that drops
# the last word of each coded part starves the window.
mkdir -p "$BUILD/broken_busy" "$BUILD/broken_scan"
sed 's/ || credits != 4.(OUTPUT_DEPTH)//' "$RTL/fbc_decoder.sv" > "$BUILD/broken_busy/fbc_decoder.sv"
sed "s/assign needed = !(found \&\& start <= 6'd3);/assign needed = !(found \&\& start <= 6'd11);/" \
  "$RTL/fbc_record_scanner.sv" > "$BUILD/broken_scan/fbc_record_scanner.sv"
if cmp -s "$RTL/fbc_decoder.sv" "$BUILD/broken_busy/fbc_decoder.sv"; then
  fail "broken busy could not be made"
elif build "$BUILD/broken_busy/obj" ${DESIGN/$RTL\/fbc_decoder.sv/$BUILD/broken_busy/fbc_decoder.sv}; then
  expect_failure "$BUILD/broken_busy/obj/Vdecoder_tb" noise_s0 'busy is low|timeout' +seed=1 +pause=5 +timeout=40000
fi
if cmp -s "$RTL/fbc_record_scanner.sv" "$BUILD/broken_scan/fbc_record_scanner.sv"; then
  fail "broken scanner could not be made"
elif build "$BUILD/broken_scan/obj" ${DESIGN/$RTL\/fbc_record_scanner.sv/$BUILD/broken_scan/fbc_record_scanner.sv}; then
  expect_failure "$BUILD/broken_scan/obj/Vdecoder_tb" noise_s0 'timeout|record_used|mismatch' +seed=1 +timeout=40000
fi

if [ $failures -ne 0 ]; then
  echo "$failures failure(s)"
  exit 1
fi
echo "all unit tests of the decoder passed"
