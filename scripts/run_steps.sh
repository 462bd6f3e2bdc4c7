#!/usr/bin/env bash
# Run make steps and count them
set -uo pipefail

passed=0
failed=0
failures=""
for step in "$@"; do
    echo "steps: running $step"
    start=$SECONDS
    if make --no-print-directory "$step"; then
        passed=$((passed + 1))
        echo "steps: $step passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $step"
        echo "steps: $step FAILED in $((SECONDS - start)) s"
    fi
done

[ -n "$failures" ] && echo "steps: failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
