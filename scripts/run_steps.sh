#!/bin/bash
# runs each make target given, keeps going after a failure, and ends with a pass/fail count
# targets joined by '+' (a+b+c) form one step whose chains run side by side; within a chain, ':' separates targets
# that run in order (a:b+c runs a then b, beside c), and each chain's output goes to its log, printed when it ends
passed=0
failed=0
failures=()
logs=${STEP_LOGS:-build/steps}
mkdir -p "$logs"

run_target() {
  local target=$1
  local start
  start=$(date +%s)
  echo "=== step $target"
  if make --no-print-directory "$target"; then
    echo "=== step $target passed in $(( $(date +%s) - start )) s"
    return 0
  fi
  echo "=== step $target FAILED in $(( $(date +%s) - start )) s"
  return 1
}

run_chain() {
  local status=0
  local target
  for target in ${1//:/ }; do
    run_target "$target" || status=1
  done
  return $status
}

for step in "$@"; do
  if [[ $step != *+* && $step != *:* ]]; then
    if run_target "$step"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$step")
    fi
    continue
  fi
  echo "=== step $step, side by side"
  start=$(date +%s)
  pids=()
  chains=(${step//+/ })
  for chain in "${chains[@]}"; do
    run_chain "$chain" > "$logs/${chain//:/_}.log" 2>&1 &
    pids+=($!)
  done
  for index in "${!chains[@]}"; do
    chain=${chains[$index]}
    if wait "${pids[$index]}"; then
      status=passed
    else
      status=FAILED
    fi
    cat "$logs/${chain//:/_}.log"
    for target in ${chain//:/ }; do
      if grep -q "^=== step $target passed in" "$logs/${chain//:/_}.log"; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
        failures+=("$target")
      fi
    done
    echo "=== chain $chain $status"
  done
  echo "=== step $step ended in $(( $(date +%s) - start )) s"
done
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
