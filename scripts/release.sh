#!/usr/bin/env bash
# Builds release 1.2 from the patched sources through the whole flow, then runs its sign-off
# with the release bars and its own checks.
set -uo pipefail
mkdir -p build/release

make --no-print-directory eco-signoff SIGNOFF_ARGS=--release 2>&1 | tee build/release/eco.log
status=${PIPESTATUS[0]}

# VERDICT
echo "release: 1.2, status $status"
tail -n 1 build/eco/flow/signoff.out
cat build/eco/checks/summary.txt 2>/dev/null
test $status -eq 0
