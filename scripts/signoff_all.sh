#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : sign-off command and own checks on the final layout
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/signoff/own
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "build/signoff/own/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    echo "=== $name: FAIL (build/signoff/own/$name.log)"
  fi
  tail -n 15 "build/signoff/own/$name.log"
}

# SIGNOFF_RELEASE=1 applies the release bars instead of writing the record:
# a release compares its figures with the committed runs/signoff.csv, and
# the command refuses --release and --record in one run.
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  flags="--release"
else
  flags="--record"
fi
step signoff     signoff run signoff/cashmere_bwa.toml $flags --out build/signoff/cashmere_bwa
step scan_shift  make scan-shift
step four_state  make four-state
step clock_check make clock-check
step cell_shares make cell-shares
step shift_cuts  make shift-cuts

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
