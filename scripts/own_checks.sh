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

run_check port_register_clock make check-port-clock
run_check port_register_clock_rejects_bad_input make check-port-clock-test
run_check bus_report make check-bus
run_check bus_report_rejects_bad_input make check-bus-test
run_check abstract_rejects_open_fabric_track make views-test
run_check timing_model make check-views-timing
run_check timing_model_rejects_bad_input make check-views-timing-test
run_check gds_wires make check-gds-wires
run_check gds_wires_rejects_bad_input make check-gds-wires-test
run_check summary_select_equivalence make proof-summary-sel
run_check summary_select_equivalence_rejects_bad_input make proof-summary-sel-test
run_check held_margin_proof make proof-held-margin
run_check held_margin_proof_rejects_bad_input make proof-held-margin-test
run_check enqueue_result_proof make proof-enq-result
run_check enqueue_result_proof_rejects_bad_input make proof-enq-result-test

echo "own checks: $passed passed, $failed failed"
((failed == 0))
