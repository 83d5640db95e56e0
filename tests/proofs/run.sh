#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
build=build/proofs
limit=${PROOF_SECONDS:-600}
rm -rf "$build/src" "$build/run"
mkdir -p "$build/src" "$build/run"

# RTL WITHOUT ITS ASSERTIONS
# The SystemVerilog reader takes immediate assertions only, so the concurrent ones of the RTL are
# left out of every copy.
mkdir -p "$build/src/rtl"
python3 - "$build/src/rtl" rtl/*.sv <<'EOF'
import re, sys
target, sources = sys.argv[1], sys.argv[2:]
statement = re.compile(r"^[ \t]*(\w+[ \t]*:[ \t]*)?assert[ \t]+property\b[^;]*;[ \t]*\n", re.M)
for source in sources:
    text = statement.sub("", open(source).read())
    if re.search(r"\b(assert|assume|cover)\b", text):
        sys.exit(f"{source}: an assertion is left")
    open(f"{target}/{source.split('/')[-1]}", "w").write(text)
EOF
[ $? = 0 ] || { echo "FAIL the RTL could not be copied"; exit 1; }

# Copies the tree FROM into build/proofs/src/VARIANT with exactly one occurrence of OLD in FILE
# replaced by NEW. An edit that finds OLD zero or several times stops the run, because the proof
# would then check the unchanged RTL.
mutate() {
  local variant=$1 file=$2 from=$3 old=$4 new=$5
  mkdir -p "$build/src/$variant"
  cp "$from"/*.sv "$build/src/$variant/"
  python3 - "$build/src/$variant/$file" "$old" "$new" <<'EOF'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
count = text.count(old)
if count != 1:
    sys.exit(f"{path}: '{old}' found {count} times")
open(path, "w").write(text.replace(old, new))
EOF
}

# MUTANTS AND CONTROLS
made=1
mutate mutant_17 fbc_fm_read_buffer.sv "$build/src/rtl" \
  "assign credit = (reserved != 3'(SLOTS));" \
  "assign credit = ({reserved[2], 1'b0, reserved[0]} != 3'(SLOTS));" || made=0
mutate control_17 fbc_fm_read_buffer.sv "$build/src/rtl" \
  "assign credit = (reserved != 3'(SLOTS));" \
  "assign credit = ({1'b0, reserved[1:0]} != 3'(SLOTS));" || made=0

mutate mutant_93 fbc_unpacker.sv "$build/src/rtl" \
  "|| record_open || group_count != 7'd0 ||" \
  "|| record_open || 1'b0 ||" || made=0
mutate control_93 fbc_unpacker.sv "$build/src/mutant_93" \
  "      record_open <= 1'b1;" \
  "      record_open <= 1'b0;" || made=0
mutate control_2_unpacker fbc_unpacker.sv "$build/src/rtl" \
  "      group_sol <= group_count == 7'd0;
      group_sof <= record_sof && group_count == 7'd0;
    end else if (take_rb_field) begin" \
  "      group_sol <= 1'b0;
      group_sof <= record_sof && group_count == 7'd0;
    end else if (take_rb_field) begin" || made=0

mutate mutant_2 fbc_decoder.sv "$build/src/rtl" \
  "      last_odd <= 1'b1;
      last_sol <= 1'b0;" \
  "      last_odd <= 1'b1;" || made=0
mutate reset_high_2 fbc_decoder.sv "$build/src/rtl" \
  "      last_sol <= 1'b0;" \
  "      last_sol <= 1'b1;" || made=0
mutate control_2 fbc_decoder.sv "$build/src/rtl" \
  "      last_sol <= pixel_sol;" \
  "      last_sol <= 1'b0;" || made=0

if [ $made = 0 ]; then
  echo "FAIL the mutated copies could not be made"
  exit 1
fi

# PROOFS
# Each job is a task of a proof file and the status that it must end in.
jobs="
read_buffer_credit mutant PASS
read_buffer_credit control FAIL
unpacker_busy mutant PASS
unpacker_busy control FAIL
unpacker_first_sol rtl PASS
unpacker_first_sol control FAIL
decoder_last_sol mutant PASS
decoder_last_sol reset_high PASS
decoder_last_sol control FAIL
"

failed=0
while read -r proof task expected; do
  [ -n "$proof" ] || continue
  work=$build/run/${proof}_$task
  start=$(date +%s)
  (cd tests/proofs && timeout -k 10 "$limit" sby -f -d "$root/$work" "$proof.sby" "$task") > "$work.log" 2>&1
  seconds=$(( $(date +%s) - start ))
  status=$(cut -d ' ' -f 1 "$work/status" 2>/dev/null)
  status=${status:-UNDECIDED}
  detail=""
  if [ "$status" = FAIL ]; then
    assertion=$(grep -m 1 -o 'Assert failed in .*' "$work.log" | sed 's/.*: //')
    steps=$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["steps"]) - 1)' \
      "$work/engine_0/trace.yw" 2>/dev/null)
    detail="$assertion fails in step ${steps:-?}, trace $work/engine_0/trace.vcd"
  fi
  if [ "$status" = "$expected" ]; then
    verdict=ok
  else
    verdict=MISS
    failed=$((failed + 1))
    detail="$detail (expected $expected, see $work.log)"
  fi
  printf '%-4s %-20s %-11s %-9s %4d s %s\n' "$verdict" "$proof" "$task" "$status" "$seconds" "$detail"
done <<< "$jobs"

[ $failed = 0 ]
