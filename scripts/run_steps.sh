#!/usr/bin/env bash
# Runs each named make target in turn, logs it, and prints a pass/fail count.
set -u
log_dir=${STEP_LOG_DIR:-build/ci}
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=""
for step in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$step" >"$log_dir/$step.log" 2>&1; then
        status=PASS
        passed=$((passed + 1))
    else
        status=FAIL
        failed=$((failed + 1))
        failed_names="$failed_names $step"
        tail -n 40 "$log_dir/$step.log"
    fi
    echo "step $step: $status ($(( $(date +%s) - start )) s, log $log_dir/$step.log)"
done
[ -z "$failed_names" ] || echo "failed steps:$failed_names"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
