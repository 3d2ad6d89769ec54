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

# A step written STEP@N runs with FLOW_CORES=N and THREADS=N in place of the
# thread counts of CI_MAKE or CI_BACKGROUND_MAKE. N must be a whole number
# from 1 up, or the step fails without running.
threads_of() {
    local step=$1
    threads=()
    name=${step%@*}
    if [ "$name" = "$step" ]; then
        return 0
    fi
    local count=${step##*@}
    if ! [[ "$count" =~ ^[1-9][0-9]*$ ]]; then
        echo "ci_steps: $step gives no thread count of 1 or more" >&2
        return 1
    fi
    threads=("FLOW_CORES=$count" "THREADS=$count")
}

# Starts STEP in the background; a step that can't start is counted failed.
start_background() {
    local step=$1
    if ! threads_of "$step"; then
        failed=$((failed + 1))
        failures+=("$step")
        return
    fi
    starts[$name]=$(date +%s)
    make -s "${background_make[@]}" "${threads[@]}" "$name" >"${log_dir}/${name}.log" 2>&1 &
    pids[$name]=$!
    background+=("$name")
}

queued=("${background[@]}")
background=()
for step in "${queued[@]}"; do
    start_background "$step"
done

# A step written bg:STEP starts STEP there in the background, with
# CI_BACKGROUND_MAKE, and wait:STEP waits for it and counts it. A step
# started so and never waited for is waited for at the end.
for step in "$@"; do
    case "$step" in
    bg:*)
        start_background "${step#bg:}"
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
    if ! threads_of "$step"; then
        failed=$((failed + 1))
        failures+=("$step")
        continue
    fi
    if [ -n "${pids[$name]:-}" ]; then
        continue
    fi
    start=$(date +%s)
    make -s "${step_make[@]}" "${threads[@]}" "$name" >"${log_dir}/${name}.log" 2>&1
    count "$name" $? "$start"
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
