#!/bin/bash
# usage: eco/make_source.sh OUT PATCH...
# Writes a revision's source to OUT: a copy of the base's RTL, benches and
# cases with each PATCH applied in turn, and OUT.json, the design description
# that names the copy. Files are rewritten only where their content changes.
set -eu
out=$1
shift
work=$out.new

rm -rf "$work"
mkdir -p "$work"
cp -r rtl tb tests tools model design.json "$work"/
for patch_file in "$@"; do
  patch_path=$(realpath "$patch_file")
  (cd "$work" && patch -p1 --quiet --forward --no-backup-if-mismatch < "$patch_path")
done

python3 - "$work" "$out" <<'PY'
import json
import sys

work, out = sys.argv[1], sys.argv[2]
design = json.load(open(f"{work}/design.json"))
design["files"] = [f"{out}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{out}/{name}" for name in design["bench"]["files"]]
text = json.dumps(design, indent=2) + "\n"
try:
    same = open(f"{out}.json").read() == text
except FileNotFoundError:
    same = False
if not same:
    open(f"{out}.json", "w").write(text)
PY

mkdir -p "$out"
rsync -rc --delete "$work"/ "$out"/
rm -rf "$work"
