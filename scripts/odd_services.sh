#!/usr/bin/env bash
# ============================================================================
# odd_services.sh : top-level bench at an odd SERVICES
# ============================================================================
set -uo pipefail

mode=${1:-check}
root=$(cd "$(dirname "$0")/.." && pwd)
out=${ODD_DIR:-build/odd_services}
services=${ODD_SERVICES:-193}
seeds=${ODD_SEEDS:-32}
bad_seeds=${ODD_BAD_SEEDS:-8}
min_stalls=${ODD_MIN_STALLS:-1}
threads=${ODD_THREADS:-4}
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
started=$(date +%s)
target=bench-odd
[ "$mode" = bad ] && target=bench-odd-bad

cd "$root"
mkdir -p "$out"

fail() {
  echo "$target FAIL: $1"
  exit 1
}

elapsed() {
  echo $(( $(date +%s) - started ))
}

# ---------------------------------------------------------------- settings

case "$mode" in
  check|bad) ;;
  *) fail "unknown mode $mode (check or bad)" ;;
esac
for tool in verilator yosys python3 timeout make; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
(( threads >= 1 && threads <= 4 )) || fail "ODD_THREADS is $threads, 1 to 4 allowed"
(( services % 2 == 1 && services >= 193 && services <= 255 )) \
  || fail "ODD_SERVICES is $services; the bench accepts 192 to 256, and only odd values stall"

design_list() {
  python3 -c "import json; d = json.load(open('design.json')); print('\n'.join($1))" \
    || fail "design.json unreadable"
}
mapfile -t rtl_files   < <(design_list "d['files']")
mapfile -t bench_files < <(design_list "d['bench']['files']")
mapfile -t bench_args  < <(design_list "d['bench']['plusargs']")
period=$(design_list "[str(d['clocks'][0]['period_ns'])]")
[ ${#rtl_files[@]} -gt 0 ] && [ ${#bench_args[@]} -gt 0 ] || fail "no sources or runs in design.json"

# ---------------------------------------------------------------- kit cells

# Clock muxes and gates instantiate library cells. The ICG has no Liberty
# function, so it takes the project's latch model.
kit_cells() {
  local names
  local reads=""
  names=$(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)\b' "${rtl_files[@]}" | grep -v '^ICG' | sort -u | tr '\n' ' ')
  for file in "$lib"/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_*.lib*; do
    reads+="read_liberty -ignore_miss_func $file; "
  done
  yosys -q -l "$out/cells.log" -p "$reads select $names; write_verilog -noattr -selected $out/cells.new.v" \
    > /dev/null 2>&1 || fail "kit cell models (see $out/cells.log)"
  for name in $names; do
    grep -q "^module $name(" "$out/cells.new.v" || fail "no model of $name"
  done

  # kept when unchanged, so that a build stays up to date
  if cmp -s "$out/cells.new.v" "$out/cells.v"; then
    rm "$out/cells.new.v"
  else
    mv "$out/cells.new.v" "$out/cells.v"
  fi
}

# ---------------------------------------------------------------- build

# The bench's main sequence becomes one coroutine of several hundred
# thousand lines, which the compiler takes over half an hour to optimize.
# Files above 8 MB are therefore built without optimization and without
# the precompiled header, whose flags must match.
build() {
  local name=$1
  local sweep=$2
  local dir=$out/$name
  local sources=("$out/cells.v" tb/gate/icg_model.v tb/macros/*.v)
  local command
  for file in "${rtl_files[@]}"; do
    if [ "$file" = rtl/bwa_sweep.sv ]; then
      sources+=("$sweep")
    else
      sources+=("$file")
    fi
  done
  sources+=("${bench_files[@]}" tb/cashmere_bwa_odd.sv tb/cashmere_bwa_odd_checks.sv)
  for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing source $file"
  done

  command="verilator --main --exe --timing --assert -Wno-fatal --timescale 1ns/1ps -DBWA_ODD_SERVICES=$services"
  command+=" --top-module cashmere_bwa_odd_cfg -Mdir $dir/obj -o Vbench ${sources[*]}"
  if [ -x "$dir/obj/Vbench" ] && [ "$(cat "$dir/command" 2>/dev/null)" = "$command" ] \
     && [ -z "$(find "${sources[@]}" -newer "$dir/obj/Vbench")" ]; then
    echo "=== build $name: up to date"
    return
  fi

  echo "=== build $name: SERVICES $services"
  rm -rf "$dir"
  mkdir -p "$dir"
  timeout 600 $command > "$dir/verilate.log" 2>&1 \
    || { tail -n 20 "$dir/verilate.log"; fail "verilation of $name"; }

  {
    echo "include Vcashmere_bwa_odd_cfg.mk"
    find "$dir/obj" -name '*.cpp' -size +8M -printf '%f\n' | while read -r file; do
      echo "${file%.cpp}.o: private OPT_FAST := -O0"
      echo "${file%.cpp}.o: private OPT_SLOW := -O0"
      echo "${file%.cpp}.o: private VK_PCH_I_FAST :="
      echo "${file%.cpp}.o: private VK_PCH_I_SLOW :="
    done
  } > "$dir/obj/odd_build.mk"
  timeout 1500 make -j "$threads" -C "$dir/obj" -f odd_build.mk > "$dir/make.log" 2>&1 \
    || { tail -n 20 "$dir/make.log"; fail "compile of $name"; }
  [ -x "$dir/obj/Vbench" ] || fail "no binary for $name"
  echo "$command" > "$dir/command"
  echo "=== build $name: done at $(elapsed) s"
}

# ---------------------------------------------------------------- runs

run_one() {
  local binary=$1
  local log=$2
  shift 2
  timeout 300 "$binary" "$@" "+period_ns=$period" > "$log" 2>&1
  echo $? > "$log.status"
}

# entries are "name|plusargs"
run_all() {
  local binary=$1
  local dir=$2
  shift 2
  local name
  local args
  rm -rf "$dir"
  mkdir -p "$dir"
  for entry in "$@"; do
    name=${entry%%|*}
    args=${entry#*|}
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
      wait -n
    done
    # shellcheck disable=SC2086
    run_one "$binary" "$dir/$name.log" $args &
  done
  wait
}

# field of the checker's summary line, empty when the line is missing
summary_field() {
  grep -m 1 '^ODD CHECK SERVICES' "$1" | awk -v key="$2" '{ for (i = 1; i < NF; i++) if ($i == key) print $(i + 1) }'
}

count_of() {
  local value
  value=$(summary_field "$1" "$2")
  echo "${value:-0}"
}

# One word: pass, or the first reason the run fails
verdict() {
  local log=$1
  local status
  status=$(cat "$log.status" 2>/dev/null || echo missing)
  if [ "$status" = 124 ]; then
    echo "time-out"
  elif ! grep -q '^ODD CHECK SERVICES' "$log"; then
    echo "no-summary(exit-$status)"
  elif [ "$(summary_field "$log" SERVICES)" != "$services" ] || ! grep -q "SERVICES = $services\$" "$log"; then
    echo "wrong-SERVICES"
  elif grep -q 'ODD CHECK ERROR' "$log" || [ "$(summary_field "$log" errors)" != 0 ]; then
    echo "checker-error"
  elif grep -qE '%Error|Assertion failed' "$log"; then
    echo "simulator-error"
  elif grep -q '^BENCH FAIL' "$log" || ! grep -q '^BENCH PASS$' "$log"; then
    echo "bench-fail"
  elif [ "$status" != 0 ]; then
    echo "exit-$status"
  else
    echo "pass"
  fi
}

report() {
  local dir=$1
  local failed=0
  local log
  local result
  local total
  declare -A sum=()
  printf '%-24s %-18s %9s %9s %6s %6s %7s %6s %8s %6s\n' run result announces adds wraps stalls at_wrap gaps requests late
  for log in $(ls "$dir"/*.log | sort -V); do
    result=$(verdict "$log")
    [ "$result" = pass ] || failed=$((failed + 1))
    printf '%-24s %-18s' "$(basename "$log" .log)" "$result"
    for key in announces adds wraps stalls at_wrap gaps requests late; do
      total=$(summary_field "$log" "$key")
      sum[$key]=$(( ${sum[$key]:-0} + $(count_of "$log" "$key") ))
      case $key in
        announces|adds) printf ' %9s' "${total:--}" ;;
        requests)       printf ' %8s' "${total:--}" ;;
        at_wrap)        printf ' %7s' "${total:--}" ;;
        *)              printf ' %6s' "${total:--}" ;;
      esac
    done
    echo
  done
  printf '%-24s %-18s %9s %9s %6s %6s %7s %6s %8s %6s\n' total "$failed failed" "${sum[announces]}" "${sum[adds]}" \
    "${sum[wraps]}" "${sum[stalls]}" "${sum[at_wrap]}" "${sum[gaps]}" "${sum[requests]}" "${sum[late]}"
  report_failed=$failed
  report_stalls=${sum[at_wrap]}
}

# ---------------------------------------------------------------- check

kit_cells
build good rtl/bwa_sweep.sv
binary=$out/good/obj/Vbench

if [ "$mode" = check ]; then
  entries=()
  for args in "${bench_args[@]}"; do
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    entries+=("$name|$args")
  done

  # Marked headers start the pending reads that stall the sweep, and the
  # bank test sends one for nearly every service. Its other seeds move them
  # against the wrap.
  for seed in $(seq 1 "$seeds"); do
    entries+=("bank_collide,seed=$seed|+test=bank_collide +verilator+seed+$seed")
  done

  echo "=== runs: ${#entries[@]} on $threads threads"
  run_all "$binary" "$out/runs" "${entries[@]}"
  report "$out/runs"
  echo "=== run time $(elapsed) s"
  if [ "$report_failed" -ne 0 ]; then
    fail "$report_failed of ${#entries[@]} runs failed (logs in $out/runs)"
  fi
  if [ "$report_stalls" -lt "$min_stalls" ]; then
    fail "$report_stalls sweep stalls seen, at least $min_stalls needed; the wrap case was not exercised"
  fi
  echo "bench-odd PASS: SERVICES $services, ${#entries[@]} runs, $report_stalls stalls at the wrap"
  exit 0
fi

# ---------------------------------------------------------------- negative runs

# The sweep pointer of the copy ignores the stall, so the visit after the
# wrap reads the row of the waiting pending read in place of service 0.
mkdir -p "$out/mutant_source"
sed 's/assign sweep_read = init_done & ~sweep_stall;/assign sweep_read = init_done;/' rtl/bwa_sweep.sv \
  > "$out/mutant_source/bwa_sweep.new.sv"
changed=$(diff rtl/bwa_sweep.sv "$out/mutant_source/bwa_sweep.new.sv" | grep -c '^>')
[ "$changed" = 1 ] || fail "the sweep copy changed on $changed lines, 1 expected"
if cmp -s "$out/mutant_source/bwa_sweep.new.sv" "$out/mutant_source/bwa_sweep.sv"; then
  rm "$out/mutant_source/bwa_sweep.new.sv"
else
  mv "$out/mutant_source/bwa_sweep.new.sv" "$out/mutant_source/bwa_sweep.sv"
fi
build mutant "$out/mutant_source/bwa_sweep.sv"

entries=("resize_up,add_edges=2|+test=resize_up +odd_add_edges=2")
run_all "$binary" "$out/bad_edges" "${entries[@]}"
entries=()
for seed in $(seq 1 "$bad_seeds"); do
  entries+=("bank_collide,seed=$seed|+test=bank_collide +verilator+seed+$seed")
done
run_all "$out/mutant/obj/Vbench" "$out/bad_mutant" "${entries[@]}"

caught=0
echo "=== checker expecting the add two edges after its announce"
report "$out/bad_edges"
grep -m 3 'ODD CHECK ERROR' "$out"/bad_edges/*.log
if [ "$(count_of "$out/bad_edges/resize_up,add_edges=2.log" errors)" -gt 0 ]; then
  echo "caught"
  caught=$((caught + 1))
else
  echo "NOT caught"
fi

echo "=== sweep pointer that ignores the stall"
report "$out/bad_mutant"
mutant_errors=0
mutant_stalls=0
for log in "$out"/bad_mutant/*.log; do
  mutant_errors=$(( mutant_errors + $(count_of "$log" errors) ))
  mutant_stalls=$(( mutant_stalls + $(count_of "$log" stalls) ))
  [ "$(count_of "$log" stalls)" = 0 ] || grep -m 2 'ODD CHECK ERROR' "$log"
done
echo "bench scoreboard: $(grep -l '^BENCH FAIL' "$out"/bad_mutant/*.log | wc -l) of $bad_seeds runs fail"
if [ "$mutant_stalls" -gt 0 ] && [ "$mutant_errors" -gt 0 ]; then
  echo "caught: $mutant_errors checker errors over $mutant_stalls stalls"
  caught=$((caught + 1))
else
  echo "NOT caught: $mutant_errors checker errors over $mutant_stalls stalls"
fi

echo "=== run time $(elapsed) s"
[ "$caught" -eq 2 ] || fail "$((2 - caught)) of 2 bad inputs passed the checks"
echo "bench-odd-bad PASS: both bad inputs caught"
