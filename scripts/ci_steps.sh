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

# Steps named in CI_BACKGROUND start first and run beside the others.
# CI_BACKGROUND_MAKE and CI_MAKE give make variables, such as thread counts,
# to those steps and to the others.
background=(${CI_BACKGROUND:-})
background_make=(${CI_BACKGROUND_MAKE:-})
step_make=(${CI_MAKE:-})
declare -A pids starts

count() {
    local step=$1 status=$2 start=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        printf '%-24s %-5s %5d s\n' "$step" pass $(( $(date +%s) - start ))
    else
        failed=$((failed + 1))
        failures+=("$step")
        printf '%-24s %-5s %5d s\n' "$step" FAIL $(( $(date +%s) - start ))
        tail -n 40 "${log_dir}/${step}.log" | sed 's/^/    /'
    fi
}

for step in "${background[@]}"; do
    starts[$step]=$(date +%s)
    make -s "${background_make[@]}" "$step" >"${log_dir}/${step}.log" 2>&1 &
    pids[$step]=$!
done

# A step written bg:STEP starts STEP there in the background, with
# CI_BACKGROUND_MAKE, and wait:STEP waits for it and counts it. A step
# started so and never waited for is waited for at the end.
for step in "$@"; do
    case "$step" in
    bg:*)
        step=${step#bg:}
        starts[$step]=$(date +%s)
        make -s "${background_make[@]}" "$step" >"${log_dir}/${step}.log" 2>&1 &
        pids[$step]=$!
        background+=("$step")
        continue
        ;;
    wait:*)
        step=${step#wait:}
        if [ -z "${pids[$step]:-}" ]; then
            echo "ci_steps: wait:$step names no step started in the background" >&2
            failed=$((failed + 1))
            failures+=("wait:$step")
            continue
        fi
        wait "${pids[$step]}"
        count "$step" $? "${starts[$step]}"
        pids[$step]=done
        continue
        ;;
    esac
    if [ -n "${pids[$step]:-}" ]; then
        continue
    fi
    start=$(date +%s)
    make -s "${step_make[@]}" "$step" >"${log_dir}/${step}.log" 2>&1
    count "$step" $? "$start"
done

for step in "${background[@]}"; do
    if [ "${pids[$step]}" = done ]; then
        continue
    fi
    wait "${pids[$step]}"
    count "$step" $? "${starts[$step]}"
done

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
