#!/usr/bin/env bash
# Continuous integration: function checks beside the flow through global placement
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci

{ make function; status=$?; make check-tags || status=1; make check-antenna-cases || status=1; exit $status; } \
  > $log/function.log 2>&1 &
function_job=$!
{ make place-ci && make early && make check-floorplan; } > $log/flow.log 2>&1 &
flow_job=$!

passed=0
failed=0
for job in function:$function_job flow:$flow_job; do
  name=${job%%:*}
  if wait ${job#*:}; then
    echo "ci: $name passed"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED, last lines of $log/$name.log:"
    tail -40 $log/$name.log
    failed=$((failed + 1))
  fi
done

grep -E '^(PASS|FAIL|OPEN|N/A) ' $log/function.log
grep -E 'SIGNOFF|CI (PASS|FAIL)|CHECK (PASS|FAIL)|tag count check' $log/function.log $log/flow.log
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
