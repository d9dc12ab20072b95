#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci_steps.sh  Landing checks, each step counted
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

CI_THREADS=${CI_THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

run_step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - started)) s)"
        tail -40 "$log_dir/$name.log"
    fi
}

# The sign-off command writes bench scripts and starts them in parallel, and
# once, in a CI dry run at -j 8, one failed to start with "Text file busy"
# (an error of the command's own, before any bench ran). The step is run
# again once in that case only, and says so; any other failure stands.
signoff_function() {
    local log=$log_dir/signoff_function.first.log
    if signoff run signoff/canalo_sch.toml --only lock,design,bench,mutants,coverage -j "$CI_THREADS" \
        --out build/signoff/ci-function 2>&1 | tee "$log"; then
        return 0
    fi
    if ! grep -q "Text file busy" "$log"; then
        return 1
    fi
    echo "ci: the sign-off command failed to start a bench script (Text file busy); running the step again once"
    signoff run signoff/canalo_sch.toml --only lock,design,bench,mutants,coverage -j "$CI_THREADS" \
        --out build/signoff/ci-function
}

# Models and function
run_step reference_model make model-reference
run_step signoff_function signoff_function
run_step bench_banks make -j 2 bench-banks BENCH_BUILD=build/ci/bench BENCH_THREADS=$((CI_THREADS / 2))
grep -h "^FIGURE" "$log_dir/bench_banks.log"
run_step bench_banks_rejects make bench-banks-test BENCH_BUILD=build/ci/bench
run_step bench_race_rejects make bench-race-test BENCH_BUILD=build/ci/bench BENCH_THREADS=$((CI_THREADS / 2))

# Flow through placement
run_step synthesis make synth NUM_THREADS=4
run_step reset_simulation make check-reset NUM_THREADS=3
run_step reset_simulation_rejects make check-reset-test NUM_THREADS=3
run_step placement make place NUM_THREADS="$CI_THREADS"
run_step signoff_early signoff run signoff/canalo_sch.toml --early build/canalo_sch/4_place.odb -j "$CI_THREADS" --out build/signoff/ci-early
run_step floorplan_check make check-floorplan NUM_THREADS="$CI_THREADS"
run_step floorplan_check_rejects make check-floorplan-test NUM_THREADS="$CI_THREADS"
run_step slvt_check make check-slvt SLVT_DB=build/canalo_sch/4_place.odb NUM_THREADS="$CI_THREADS"
run_step slvt_check_rejects make check-slvt-test SLVT_DB=build/canalo_sch/4_place.odb NUM_THREADS="$CI_THREADS"
run_step scan_simulation make check-scan NUM_THREADS=3
run_step scan_simulation_rejects make check-scan-test NUM_THREADS=3

echo "ci: $passed passed, $failed failed"
if ((failed)); then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
