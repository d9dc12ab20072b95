#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# own_checks.sh  Project checks beside the sign-off command
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0

run_check() {
    local name=$1
    shift
    if "$@"; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
    fi
}

# Written checks
run_check floorplan make check-floorplan
run_check floorplan_rejects_bad_input make check-floorplan-test
run_check slvt_share make check-slvt
run_check slvt_rejects_bad_input make check-slvt-test
run_check scan_shift_simulation make check-scan
run_check scan_shift_rejects_bad_input make check-scan-test
run_check four_state_reset_simulation make check-reset
run_check four_state_reset_rejects_bad_input make check-reset-test

# Checks not written yet count as failures
for missing in port_register_skew bus_report; do
    failed=$((failed + 1))
    echo "FAIL $missing (no script yet)"
done

echo "own checks: $passed passed, $failed failed"
((failed == 0))
