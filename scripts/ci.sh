#!/usr/bin/env bash
# The README's test command: the model, cases, lint, the polarity choice of synthesis, function, the fairness check, the formal address-hold proof, flow through placement, early sign-off and the floorplan checks.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

step model make model-test
step cases make cases-check
step lint make lint
step polarity make polarity-test
step function make function
step fairness make fairness
step formal make formal-address
step place make detail_place
step early make early
step floorplan make check_floorplan
step scan make scan-shift
step reset make reset-four-state
step figures make design-figures

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
