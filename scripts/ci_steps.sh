#!/usr/bin/env bash
# ====================================================================
# ci_steps.sh
# Runs the CI steps and prints their tally
# ====================================================================
# Each argument is NAME=MAKE_TARGET. A step whose NAME stands as a key
# in tb/pending is a listed miss: it still runs and prints, and its
# failure does not fail CI. Every other failing step does.
set -u
pending_file=tb/pending
passed=0
failed=0
listed=0
mkdir -p build/ci

for step in "$@"; do
    name=${step%%=*}
    target=${step#*=}
    log=build/ci/$name.log
    start=$(date +%s)
    echo "=== $name: make $target"
    if make --no-print-directory "$target" >"$log" 2>&1; then
        status=pass
    else
        status=fail
    fi
    tail -n 25 "$log"
    seconds=$(( $(date +%s) - start ))
    if [ "$status" = pass ]; then
        passed=$((passed + 1))
        echo "=== $name: PASS (${seconds} s)"
    elif [ -f "$pending_file" ] && grep -Eq "^$name[[:space:]]" "$pending_file"; then
        listed=$((listed + 1))
        echo "=== $name: FAIL, listed in $pending_file (${seconds} s)"
    else
        failed=$((failed + 1))
        echo "=== $name: FAIL (${seconds} s)"
    fi
done

echo "listed misses: $listed"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
