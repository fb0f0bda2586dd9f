#!/usr/bin/env bash
# ==========================================================================
# run_checks.sh : run named checks, one summary line at the end
# ==========================================================================
# Usage: run_checks.sh NAME=COMMAND ...
# Each command runs from the project's root with its output in
# build/checks/NAME.log. Every check runs even after a failure; the last
# line counts them, and the exit status is 1 when any failed.

set -u
mkdir -p build/checks
passed=0
failed=0
failures=""

for item in "$@"; do
    name=${item%%=*}
    command=${item#*=}
    log=build/checks/$name.log
    start=$(date +%s)
    if bash -c "$command" > "$log" 2>&1; then
        status=PASS
        passed=$((passed + 1))
    else
        status=FAIL
        failed=$((failed + 1))
        failures="$failures $name"
    fi
    elapsed=$(( $(date +%s) - start ))
    printf '%-24s %s  %5d s  %s\n' "$name" "$status" "$elapsed" "$log"
    if [ "$status" = FAIL ]; then
        tail -n 15 "$log" | sed 's/^/    /'
    fi
done

if [ "$failed" -gt 0 ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
