#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
work=${FLOW_WORK:-build}
logs=$work/ci
rm -rf "$logs"
mkdir -p "$logs"
start_all=$SECONDS

# STEPS
# A step writes its log and a result block, which is printed whole under a lock because steps of
# different queues can end at the same time.
step() {
  local name=$1
  shift
  local log=$logs/$name.log
  local result=$logs/$name.result
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" > "$result"
  else
    {
      echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
      tail -25 "$log" | sed 's/^/  /'
    } > "$result"
  fi
  grep -h "^SIGNOFF \|^units: \|FIGURE " "$log" | sed 's/^/  /' >> "$result"
  flock "$logs/print.lock" cat "$result"
}

floorplan_check_rejects_bad_input() {
  ! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad_lane.def --config flow/pcs_lane/config.mk
}

# SCHEDULE
# Each queue runs its steps in turn, and the queues run side by side. The mutant runs are the longest,
# so they get most of the threads (6 and 4) against 4 for the flow, 4 for each bench compile and 3 for
# coverage. Their first stages run on one thread, which keeps the sum near the machine's 15 cores.
# Every step that reads the placed partition stays in the flow queue, so that no two steps run the
# flow on the same files.
flow_queue() {
  export FLOW_THREADS=4
  step lane-flow-to-placement make -s pcs_lane-check
  step lane-equivalence make -s pcs_lane-equiv
  step signoff-early-lane make -s early-lane
  # The top is synthesized and judged here on views of the placed partition.
  step signoff-early-top make -s early-top LANE_VIEW_STAGE=place
}

mutants_top_queue() {
  step signoff-mutants-top make -s mutants-top MUTANT_THREADS=6
}

mutants_lane_queue() {
  step signoff-mutants-lane make -s mutants-lane MUTANT_THREADS=4
}

bench_queue() {
  step unit-benches make -s unit
  step decoder-latency make -s decoder-bench
  step xprop make -s xprop
  step xprop-bad-input make -s xprop-bad-input
  step cfg-static-proof make -s formal-cfg
  step cfg-static-proof-bad-input make -s formal-cfg-bad-input
  step floorplan-check-bad-input floorplan_check_rejects_bad_input
  step report-bad-inputs make -s hold-report-bad-input vt-report-bad-input layout-report-bad-input
  step signoff-bench-top make -s bench-top
  step signoff-bench-lane make -s bench-lane
}

coverage_queue() {
  step signoff-coverage make -s coverage COVERAGE_THREADS=3
}

queues=(flow_queue mutants_top_queue mutants_lane_queue bench_queue coverage_queue)
expected=$(declare -f "${queues[@]}" | grep -c "^ *step ")
for queue in "${queues[@]}"; do
  "$queue" &
done
wait

# SUMMARY
# A step that left no result (its queue was killed) counts as failed.
passed=$(cat "$logs"/*.result 2>/dev/null | grep -c "^PASS ")
failed=$((expected - passed))
echo "ci: $passed passed, $failed failed, $((SECONDS - start_all)) s"
[ "$failed" -eq 0 ]
