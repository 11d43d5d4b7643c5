#!/bin/bash
# Runs each named step as make ci-STEP, keeps going after a failure, and closes with a count. Steps joined by + run
# side by side, each with its own log.
mkdir -p build/logs
passed=0
failed=0
failures=""

run_step() {
  rm -f build/logs/ci-$1.result
  local start=$(date +%s)
  local result=PASS
  make --no-print-directory ci-$1 > build/logs/ci-$1.log 2>&1 || result=FAIL
  echo "$result $1 ($(( $(date +%s) - start )) s, build/logs/ci-$1.log)" > build/logs/ci-$1.result
}

for step in "$@"; do
  parts=${step//+/ }
  for part in $parts; do
    run_step $part &
  done
  wait
  for part in $parts; do
    line=$(cat build/logs/ci-$part.result 2>/dev/null || echo "FAIL $part (no result)")
    echo "$line"
    if [ "${line%% *}" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures="$failures $part"
      tail -n 30 build/logs/ci-$part.log
    fi
  done
done

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
