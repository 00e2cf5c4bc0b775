#!/usr/bin/env bash
# Run a check on a bad input and expect it to fail for the stated reason
# scripts/expect_failure.sh NAME REASON COMMAND...
set -uo pipefail

name=$1
reason=$2
shift 2

echo "selftest $name: $*"
output=$("$@" 2>&1)
status=$?
grep -E "^[a-z_]+: " <<< "$output" | sed 's/^/    /'

if [[ $status -eq 0 ]]; then
    echo "selftest $name: FAIL, the check passed its bad input"
    exit 1
fi
if ! grep -qF -- "$reason" <<< "$output"; then
    echo "selftest $name: FAIL, the check failed without reporting \"$reason\""
    exit 1
fi
echo "selftest $name: PASS, failed as expected (exit $status)"
