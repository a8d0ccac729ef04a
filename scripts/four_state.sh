#!/usr/bin/env bash
# ============================================================================
# four_state.sh : unknown-free control outputs after each reset
# ============================================================================
set -uo pipefail

netlist=${1:?usage: four_state.sh NETLIST [RUN_DIR]}
run=${2:-build/gatesim/four_state}
root=$(cd "$(dirname "$0")/.." && pwd)
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$run"

fail() {
  echo "four-state FAIL: $1 ($netlist)"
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

# ---------------------------------------------------------------- simulation

rm -f "$run/sim.vvp"
iverilog -g2012 -s four_state_tb -o "$run/sim.vvp" \
  "$root/tb/gate/four_state_tb.sv" "$root/tb/gate/icg_model.v" "$run/cells.v" \
  "$root"/tb/macros/*.v "$netlist" > "$run/compile.log" 2>&1 \
  || { tail -n 20 "$run/compile.log"; fail "compile"; }

timeout 1200 vvp -n "$run/sim.vvp" > "$run/sim.log" 2>&1
sim=$?
grep -E "^(core_clk|ring_clk|power-up|core reset|ring reset|ERROR|PASS|FAIL)" "$run/sim.log"
[ $sim -eq 124 ] && fail "time-out"
[ $sim -eq 0 ] || fail "simulator exit $sim"

result=$(grep -E "^(PASS|FAIL):" "$run/sim.log" | tail -n 1)
case "$result" in
  PASS:*) echo "four-state PASS: ${result#PASS: } ($netlist)" ;;
  FAIL:*) fail "${result#FAIL: }" ;;
  *)      fail "no verdict in $run/sim.log" ;;
esac
