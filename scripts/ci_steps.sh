#!/usr/bin/env bash
# ==============================================================================
# ci_steps.sh    Runs named make targets and counts the results
# ==============================================================================
set -uo pipefail

passed=0
failed=0
failures=()
log_dir="${CI_LOG_DIR:-build/ci}"
mkdir -p "$log_dir"

for step in "$@"; do
    start=$(date +%s)
    log="${log_dir}/${step}.log"
    if make -s "$step" >"$log" 2>&1; then
        status=pass
        passed=$((passed + 1))
    else
        status=FAIL
        failed=$((failed + 1))
        failures+=("$step")
    fi
    printf '%-24s %-5s %5d s\n' "$step" "$status" $(( $(date +%s) - start ))
    if [ "$status" = FAIL ]; then
        tail -n 40 "$log" | sed 's/^/    /'
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
