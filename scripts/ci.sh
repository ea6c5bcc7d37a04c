#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-7}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED in $((SECONDS - start)) s"
    fi
}

# Run signoff and require its verdict line
verdict() {
    local log=$1
    shift
    signoff "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    local last
    last=$(grep -E '^(SIGNOFF|LOCK) (PASS|OPEN|PARTIAL|N/A|FAIL|ERROR)' "$log" | tail -n 1)
    [ "$status" -eq 0 ] || return 1
    case "$last" in
        "SIGNOFF PASS"*|"SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*) return 0 ;;
        # The lock compares with the locked copy beside the checkout;
        # without one it has nothing to compare and says so
        "LOCK PASS"*|"LOCK N/A"*) return 0 ;;
        *) return 1 ;;
    esac
}

mkdir -p build/ci

# Check the locked limits
step lock verdict build/ci/lock.log lock

# Check the top's description and bench in the background
# The top's mutants take most of CI, so they run beside the partition's flow
# steps, each on about half of the cores.
echo "=== top_function: started in the background, log build/ci/top_function.log"
top_start=$SECONDS
( verdict build/ci/top_function.log run signoff/s2ac_top.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/ci/s2ac_top > /dev/null 2>&1 ) &
top_pid=$!

# Place the partition and hold it to the floorplan and scan targets
step bank_global make ci-flow
step bank_place make build/s2ac_bank/4_place.odb
step bank_targets make check-floorplan LEVEL=s2ac_bank
step bank_targets_reject make check-floorplan-fault

# Check the partition's description and bench
step bank_function verdict build/ci/bank_function.log run signoff/s2ac_bank.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/ci/s2ac_bank

# Collect the top's result
top_wait() {
    wait "$top_pid"
    local status=$?
    cat build/ci/top_function.log
    return $status
}
echo "=== top_function: waiting, $((SECONDS - top_start)) s since its start"
step top_function top_wait

# Hold every level's constraints to the specification
step top_synth make build/s2ac_top/1_synth.v
step bank_early verdict build/ci/bank_early.log run signoff/s2ac_bank.toml -j "$jobs" --early build/s2ac_bank/4_place.odb --out build/ci/s2ac_bank.early
step top_early verdict build/ci/top_early.log run signoff/s2ac_top.toml -j "$jobs" --early build/s2ac_top/1_synth.v --out build/ci/s2ac_top.early

# Own checks and their bad inputs
step reset_x make check-reset
step reset_x_reject make check-reset-fault
step reset_retime make check-reset-retime
step reset_retime_reject make check-reset-retime-fault
step scan_shift make check-scan
step scan_shift_reject make check-scan-fault
step slvt_reject make check-slvt-fault

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
