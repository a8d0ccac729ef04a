#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : shift-mode flush of every scan chain
# ============================================================================
set -uo pipefail

netlist=${1:?usage: scan_shift.sh NETLIST [RUN_DIR]}
run=${2:-build/gatesim/scan_shift}
root=$(cd "$(dirname "$0")/.." && pwd)
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$run"

fail() {
  echo "scan-shift FAIL: $1 ($netlist)"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist"

# ---------------------------------------------------------------- cell models

read_libs=""
for file in $lib/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_*.lib*; do
  read_libs+="read_liberty -ignore_miss_func $file; "
done
yosys -q -l "$run/cells.log" -p "$read_libs write_verilog -noattr $run/cells.v" \
  || fail "cell models"

# ---------------------------------------------------------------- chains

# A broken chain is reported here and still simulated, so the log shows
# what it does to scan_out.
rm -f "$run/chains.hex"
python3 "$root/scripts/scan_shift.py" "$netlist" "$run/chains.hex" | tee "$run/chains.log"
trace=${PIPESTATUS[0]}
[ -s "$run/chains.hex" ] || fail "chain trace"

# ---------------------------------------------------------------- simulation

rm -f "$run/sim.vvp"
iverilog -g2012 -s scan_shift_tb -o "$run/sim.vvp" \
  "$root/tb/gate/scan_shift_tb.sv" "$root/tb/gate/icg_model.v" "$run/cells.v" \
  "$root"/tb/macros/*.v "$netlist" > "$run/compile.log" 2>&1 \
  || { tail -n 20 "$run/compile.log"; fail "compile"; }

timeout 1800 vvp -n "$run/sim.vvp" +chains="$run/chains.hex" > "$run/sim.log" 2>&1
sim=$?
grep -E "^(chain|ERROR|PASS|FAIL| +[0-9])" "$run/sim.log"
[ $sim -eq 124 ] && fail "time-out"
[ $sim -eq 0 ] || fail "simulator exit $sim"

result=$(grep -E "^(PASS|FAIL):" "$run/sim.log" | tail -n 1)
flops=$(awk '/^chain [0-9]+:/ { total += $3 } END { print total + 0 }' "$run/chains.log")
case "$result" in
  PASS:*) ;;
  FAIL:*) fail "${result#FAIL: }" ;;
  *)      fail "no verdict in $run/sim.log" ;;
esac
[ "$trace" -eq 0 ] || fail "chain trace errors"
echo "scan-shift PASS: 8 chains, $flops flops, ${result#PASS: } ($netlist)"
