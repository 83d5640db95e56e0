#!/usr/bin/env bash
set -u
files=${1:?usage: xcheck.sh FILES.f TOP [PLUSARGS]}
top=${2:?usage: xcheck.sh FILES.f TOP [PLUSARGS]}
shift 2
exec poppy sim +define+FUNCTIONAL +define+UNIT_DELAY= -f "$files" --top "$top" "$@"
