#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh : the checks that every landing runs
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

report() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    echo "=== $name: FAIL (last lines of build/ci/$name.log follow)"
    tail -n 40 "build/ci/$name.log"
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  "$@" > "build/ci/$name.log" 2>&1
  report "$name" $?
}

# The function checks and the flow share no file, so they run side by side.
echo "=== function: signoff run --only lock,design,bench,mutants,coverage (in the background)"
signoff run signoff/cashmere_bwa.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function \
  > build/ci/function.log 2>&1 &
function_pid=$!

echo "=== odd: make bench-odd (in the background)"
make bench-odd > build/ci/odd.log 2>&1 &
odd_pid=$!

step flow      make ci-flow

# The early run and the floorplan check read the legal copy of the global
# placement.
echo "=== early, floorplan: make ci-early, make ci-floorplan (side by side)"
make ci-early > build/ci/early.log 2>&1 &
early_pid=$!
make ci-floorplan > build/ci/floorplan.log 2>&1 &
floorplan_pid=$!
wait "$early_pid"
report early $?
wait "$floorplan_pid"
report floorplan $?

wait "$function_pid"
report function $?
wait "$odd_pid"
report odd $?

grep -h "^SIGNOFF" build/ci/function.log build/ci/early.log 2>/dev/null
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
