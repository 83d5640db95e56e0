#!/bin/bash
# The planted revision against the base. Without a planted revision the base
# is compared with itself, which is how the check must pass on a clean copy.
build=${1:-build/luquillo_fbc}
planted=build/luquillo_fbc_planted
[ -d "$planted/handoff" ] || planted=$build
make check-handoff-match BUILD="$planted" HANDOFF_BASE="$build/handoff" HANDOFF_MATCH="$build/handoff"
