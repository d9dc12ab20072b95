#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci_steps.sh  Landing checks, each step counted
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

CI_THREADS=${CI_THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"

# Each step adds one line to the results file, since the two groups below
# run in subshells of their own.
results=$log_dir/results.txt
: > "$results"

run_step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - started)) s)" | tee -a "$results"
    else
        echo "FAIL $name ($((SECONDS - started)) s)" | tee -a "$results"
        tail -40 "$log_dir/$name.log"
    fi
}

# The sign-off command writes bench scripts and starts them in parallel, and
# once, in a CI dry run at -j 8, one failed to start with "Text file busy"
# (an error of the command's own, before any bench ran). The step is run
# again once in that case only, and says so; any other failure stands.
signoff_function() {
    local log=$log_dir/signoff_function.first.log
    if signoff run signoff/canalo_sch.toml --only lock,design,bench,mutants,coverage -j "$FUNCTION_THREADS" \
        --out build/signoff/ci-function 2>&1 | tee "$log"; then
        return 0
    fi
    if ! grep -q "Text file busy" "$log"; then
        return 1
    fi
    echo "ci: the sign-off command failed to start a bench script (Text file busy); running the step again once"
    signoff run signoff/canalo_sch.toml --only lock,design,bench,mutants,coverage -j "$FUNCTION_THREADS" \
        --out build/signoff/ci-function
}

# =============================================================================
# Groups
# =============================================================================
# The function checks and the flow share no files, so they run side by side:
# the flow's placement at its fixed thread count, the function checks on the
# cores that are left.
FUNCTION_THREADS=$((CI_THREADS * 3 / 4))

function_group() {
    run_step reference_model make model-reference
    run_step signoff_function signoff_function
    run_step bench_banks make -j 2 bench-banks BENCH_BUILD=build/ci/bench BENCH_THREADS=$((FUNCTION_THREADS / 2))
    grep -h "^FIGURE" "$log_dir/bench_banks.log"
    run_step bench_banks_rejects make bench-banks-test BENCH_BUILD=build/ci/bench
    run_step bench_case_rejects make -j 2 bench-race-test bench-status-test bench-rate-test BENCH_BUILD=build/ci/bench BENCH_THREADS=$((FUNCTION_THREADS / 2))
}

# The reset simulations need only the netlist and the scan simulations only
# the placed database, so each pair runs beside the next flow step.
flow_group() {
    run_step synthesis make synth NUM_THREADS=4
    {
        run_step reset_simulation make check-reset NUM_THREADS=3
        run_step reset_simulation_rejects make check-reset-test NUM_THREADS=3
    } &
    local reset_pid=$!
    run_step placement make place NUM_THREADS="$CI_THREADS" PLACE_TIMING_DRIVEN=0
    {
        run_step scan_simulation make check-scan NUM_THREADS=3
        run_step scan_simulation_rejects make check-scan-test NUM_THREADS=3
    } &
    local scan_pid=$!
    run_step signoff_early signoff run signoff/canalo_sch.toml --early build/canalo_sch/4_place.odb -j "$CI_THREADS" --out build/signoff/ci-early
    run_step floorplan_check make check-floorplan NUM_THREADS="$CI_THREADS"
    run_step floorplan_check_rejects make check-floorplan-test NUM_THREADS="$CI_THREADS"
    run_step slvt_check make check-slvt SLVT_DB=build/canalo_sch/4_place.odb NUM_THREADS="$CI_THREADS"
    run_step slvt_check_rejects make check-slvt-test SLVT_DB=build/canalo_sch/4_place.odb NUM_THREADS="$CI_THREADS"
    wait $reset_pid $scan_pid
}

function_group &
function_pid=$!
flow_group &
flow_pid=$!
wait $function_pid
function_status=$?
wait $flow_pid
flow_status=$?

# Every step must have reported once
expected=16
passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
echo "ci: $passed passed, $failed failed"
if ((failed)); then
    echo "failed steps: $(sed -n 's/^FAIL \([^ ]*\).*/\1/p' "$results" | tr '\n' ' ')"
    exit 1
fi
if ((passed != expected || function_status || flow_status)); then
    echo "ci: $passed of $expected steps reported, groups ended with status $function_status and $flow_status"
    exit 1
fi
