#!/usr/bin/env bash
# Runs each of the project's own checks as a make target, all of them whatever the others
# give, and prints one line for each. Logs go to build/checks/logs.
set -uo pipefail

mkdir -p build/checks/logs
summary=${OWN_CHECKS_SUMMARY:-build/checks/summary.txt}
mkdir -p "$(dirname "$summary")"
: > "$summary"
failed=0
for target in "$@"; do
    start=$SECONDS
    if make --no-print-directory "$target" > "build/checks/logs/$target.log" 2>&1; then
        verdict=pass
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf '%-24s %-5s %5d s\n' "$target" "$verdict" $((SECONDS - start)) | tee -a "$summary"
done
echo "own checks: $(( $# - failed )) of $# pass" | tee -a "$summary"
[[ $failed -eq 0 ]]
