#!/usr/bin/env bash
# ============================================================================
# signoff_eco1.sh : sign-off command and own checks on the ECO block
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
own=build/signoff/own_eco1
mkdir -p "$own"
stage=build/flow/results/asap7/cashmere_bwa/eco1
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "$own/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    echo "=== $name: FAIL ($own/$name.log)"
  fi
  tail -n 15 "$own/$name.log"
}

# As in scripts/signoff_all.sh: the command refuses --release and --record
# in one run.
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  flags="--release"
else
  flags="--record"
fi
step signoff     signoff run signoff/cashmere_bwa_eco1.toml $flags --out build/signoff/cashmere_bwa_eco1

# The own checks of release 1.0, on the ECO block's netlist and database
checks="NETLIST=$stage/6_final.v ODB=$stage/6_final.odb METRICS_DIR=build/metrics_eco1"
step scan_shift  make scan-shift $checks
step four_state  make four-state $checks
step clock_check make clock-check $checks
step cell_shares make cell-shares $checks
step shift_cuts  make shift-cuts $checks

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
