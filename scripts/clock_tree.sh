#!/usr/bin/env bash
# Clock tree check on a routed layout
# scripts/clock_tree.sh DEF SPEF SDC
set -uo pipefail

build=${CHECK_BUILD:-build/checks}
log=$build/clock_${CHECK_CORNER:-slow}.log
mkdir -p "$build"

echo "clock: log $log"
CHECK_DEF=$1 CHECK_SPEF=$2 CHECK_SDC=$3 ${OPENROAD:-openroad} -exit -no_init -threads 2 \
    scripts/clock_tree.tcl > "$log" 2>&1
status=$?
grep -E '^(clock:|Error|\[ERROR)' "$log"
if [[ $status -ne 0 ]] && ! grep -q '^clock: FAIL' "$log"; then
    echo "clock: FAIL (exit $status)"
fi
exit $status
