#!/usr/bin/env bash
# Builds release 1.1's block and the LLR_SIGN ECO on it, then runs each one's sign-off with
# the release bars and its own checks, the two side by side at seven threads each.
set -uo pipefail
mkdir -p build/release

# BLOCKS
# The patched RTL is synthesised while the base flow runs.
make -j 2 --no-print-directory build/flow/6_final.odb eco-synth || exit 1

# SIGN-OFF
# The ECO's make is told that the base's final database is current, so that the two makes
# never build the same target.
make --no-print-directory signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=7 \
    > build/release/base.log 2>&1 &
base=$!
make --no-print-directory -o build/flow/6_final.odb eco-signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=7 \
    > build/release/eco.log 2>&1 &
eco=$!
wait $base
base_status=$?
wait $eco
eco_status=$?

# VERDICTS
echo "release: base block, status $base_status"
tail -n 2 build/release/base.log
cat build/checks/summary.txt 2>/dev/null
echo "release: ECO, status $eco_status"
tail -n 2 build/release/eco.log
cat build/eco/checks/summary.txt 2>/dev/null
test $base_status -eq 0 -a $eco_status -eq 0
