#!/usr/bin/env bash
# Runs every unit bench in tests/unit once per line of its .runs file (once if it has none).
set -u
cd "$(dirname "$0")/.."
passed=0
failed=0
log_dir=${FLOW_WORK:-build}/unit
mkdir -p "$log_dir"

for list in tests/unit/*.f; do
  name=$(basename "$list" .f)
  top=$(grep -o '[A-Za-z0-9_]*_tb\.sv' "$list" | tail -1)
  top=${top%.sv}
  runs=tests/unit/$name.runs
  if [ -f "$runs" ]; then
    mapfile -t arg_lines < "$runs"
  else
    arg_lines=("")
  fi
  index=0
  for args in "${arg_lines[@]}"; do
    index=$((index + 1))
    log=$log_dir/$name.$index.log
    make -s unit-run UNIT="$list" TOP="$top" ARGS="$args" > "$log" 2>&1
    status=$?
    last=$(grep -v '^\s*$' "$log" | tail -1)
    if [ $status -eq 0 ] && [[ "$last" == *PASS* ]] && ! grep -q "FAIL" "$log"; then
      echo "PASS $name $args"
      passed=$((passed + 1))
    else
      echo "FAIL $name $args (exit $status, last line: $last)"
      failed=$((failed + 1))
    fi
  done
done

echo "units: $passed passed, $failed failed"
[ $failed -eq 0 ]
