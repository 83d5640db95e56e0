#!/bin/bash
# Deliberate test bug: a revision whose abstract and pin table have one pin
# moved by a pin pitch, against the base's hand-off views.
set -e
base=${1:-build/luquillo_fbc/handoff}
planted=${2:-build/luquillo_fbc_planted/handoff}
pin=fm_wr_data[5]
mkdir -p "$planted"
cp "$base/luquillo_fbc.lef" "$base/luquillo_fbc_pins.csv" "$planted/"
python3 tests/faults/handoff_move_pin.py "$planted/luquillo_fbc.lef" "$pin" 2.4
awk -F, -v OFS=, -v pin="$pin" '$1 == pin { $4 = sprintf("%.3f", $4 + 2.4) } 1' \
    "$base/luquillo_fbc_pins.csv" > "$planted/luquillo_fbc_pins.csv"
