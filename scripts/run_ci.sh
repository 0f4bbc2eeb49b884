#!/usr/bin/env bash
# The CI steps, each judged by its exit status; a summary line closes the run.
set -u
cd "$(dirname "$0")/.."
work=${FLOW_WORK:-build}
mkdir -p "$work/ci"
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=$work/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
  grep -h "^SIGNOFF \|^units: \|FIGURE " "$log" | sed 's/^/  /'
}

# A check that the project writes must fail on its bad input.
floorplan_check_rejects_bad_input() {
  ! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad_lane.def --config flow/pcs_lane/config.mk
}

step unit-benches make -s unit
step decoder-latency make -s decoder-bench
step signoff-bench-top make -s bench-top
step signoff-bench-lane make -s bench-lane
step signoff-mutants-top make -s mutants-top
step signoff-coverage make -s coverage
step xprop make -s xprop
step xprop-bad-input make -s xprop-bad-input
step floorplan-check-bad-input floorplan_check_rejects_bad_input
step lane-flow-to-placement make -s pcs_lane-check
step lane-equivalence make -s pcs_lane-equiv
step lane-flow-to-gds make -s pcs_lane-finish
step lane-scan-shift make -s scan-shift-lane
step scan-shift-bad-input make -s scan-shift-bad-input
step report-bad-inputs make -s report-bad-inputs
step signoff-early-lane make -s early-lane
step signoff-early-top make -s early-top

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
