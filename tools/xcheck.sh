#!/usr/bin/env bash
# usage: xcheck.sh [--netlist] FILES.f TOP [PLUSARGS]
# Four-state simulation for the reset checks. --netlist is for a gate-level
# netlist with the kit's cell models: their specify blocks are left out, and
# the netlist, which sets no time unit, takes the bench's.
set -u
options=()
if [ "${1:-}" = "--netlist" ]; then
  options=(-nospecify --timescale 1ns/1ps)
  shift
fi
files=${1:?usage: xcheck.sh [--netlist] FILES.f TOP [PLUSARGS]}
top=${2:?usage: xcheck.sh [--netlist] FILES.f TOP [PLUSARGS]}
shift 2
exec poppy sim +define+FUNCTIONAL +define+UNIT_DELAY= "${options[@]}" -f "$files" --top "$top" "$@"
