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

# Build the ECO revision's sources
step eco_src make eco-src

# Start a function check in the background
declare -A background_pid background_start
background() {
    local name=$1
    shift
    echo "=== $name: started in the background, log build/ci/$name.log"
    background_start[$name]=$SECONDS
    (
        local start=$SECONDS
        verdict "build/ci/$name.log" "$@" > /dev/null 2>&1
        local status=$?
        echo "$name: ended $((SECONDS - start)) s after its start" >> "build/ci/$name.log"
        exit $status
    ) &
    background_pid[$name]=$!
}

# Wait for a background check and print its log
background_wait() {
    local name=$1
    wait "${background_pid[$name]}"
    local status=$?
    cat "build/ci/$name.log"
    return $status
}

# A copy that did not build leaves its checks failed, not skipped
eco_missing() {
    echo "the ECO revision's sources were not built, so its checks did not run"
    return 1
}

# Check the descriptions and benches of both revisions in the background
# Bench, coverage and mutants need only the sources and take most of CI, so
# all four run beside the partition's flow and the constraint checks.
background top_function run signoff/s2ac_top.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/ci/s2ac_top
background bank_function run signoff/s2ac_bank.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/ci/s2ac_bank

# The copy's manifest is written only once every patch has applied
if [ -f build/eco/src.manifest ]; then
    background top_eco_function run signoff/s2ac_top_eco.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/ci/s2ac_top_eco
    background bank_eco_function run signoff/s2ac_bank_eco.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/ci/s2ac_bank_eco
fi

# Place the partition and hold it to the floorplan and scan targets
step bank_global make ci-flow
step bank_unclocked_reject make check-unclocked-fault
step bank_place make build/s2ac_bank/4_place.odb
step bank_targets make check-floorplan LEVEL=s2ac_bank
step bank_targets_reject make check-floorplan-fault

# Hold every level's constraints to the specification
step top_synth make build/s2ac_top/1_synth.v
step bank_early verdict build/ci/bank_early.log run signoff/s2ac_bank.toml -j "$jobs" --early build/s2ac_bank/4_place.odb --out build/ci/s2ac_bank.early
step top_early verdict build/ci/top_early.log run signoff/s2ac_top.toml -j "$jobs" --early build/s2ac_top/1_synth.v --out build/ci/s2ac_top.early

# Own checks and their bad inputs
step reset_x make check-reset
step reset_x_reject make check-reset-fault
step power_up make check-power-up
step power_up_reject make check-power-up-fault
if [ -f build/eco/src.manifest ]; then
    step power_up_eco make check-power-up-eco
else
    step power_up_eco eco_missing
fi
step bench_fault make check-bench-fault
step reset_retime make check-reset-retime
step reset_retime_reject make check-reset-retime-fault
step scan_shift make check-scan
step scan_shift_reject make check-scan-fault
step slvt_reject make check-slvt-fault

# Collect the function checks
for name in bank_function top_function bank_eco_function top_eco_function; do
    if [ -n "${background_pid[$name]:-}" ]; then
        echo "=== $name: waiting, $((SECONDS - background_start[$name])) s since its start"
        step "$name" background_wait "$name"
    else
        step "$name" eco_missing
    fi
done

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
