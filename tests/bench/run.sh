#!/usr/bin/env bash
# ============================================================================
# run.sh
# Verilator build and every bench run
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=build/bench
period_ns=8.51
threads=4

# Optional filter, a piece of the plusargs of the runs wanted
pattern=${1:-}

# ----------------------------------------------------------------------------
# Sources and runs
# ----------------------------------------------------------------------------

# The lists in design.json win when it exists, so that this script builds
# what sign-off builds.
bench_files=(
  model/eq_model_pkg.sv
  tb/eq_channel_pkg.sv
  tb/eq_bench_pkg.sv
  tb/eq_scoreboard_pkg.sv
  tb/eq_stream_pkg.sv
  tb/eq_axi_pkg.sv
  tb/damietta_eq_tb.sv
)
runs=(
  "+test=workload"
  "+test=antennas"
  "+test=levels"
  "+test=control"
  "+test=resets +verilator+rand+reset+2 +verilator+seed+7"
  "+test=core_crossing"
  "+test=axi_crossing"
  "+test=backpressure"
  "+test=random +seed=5"
  "+test=random +seed=6 +verilator+rand+reset+2 +verilator+seed+9"
  "+test=cases +case=reciprocal_seed"
  "+test=scan"
)

if [[ -f design.json ]]; then
  mapfile -t rtl_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
  mapfile -t bench_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
  mapfile -t runs < <(python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]')
  period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
else
  # Packages ahead of the modules that import them
  mapfile -t rtl_files < <(ls rtl/*_pkg.sv 2>/dev/null; ls rtl/*.sv | grep -v '_pkg\.sv$')
fi

# Behavioural models of the SRAM macros that the RTL instantiates
: "${PDK_ROOT:?PDK_ROOT must name the folder that holds ihp-sg13g2}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=()
for macro in $(grep -ho 'RM_IHPSG13_1P_[0-9x]*_c2_bm_bist' "${rtl_files[@]}" | sort -u); do
  models+=("$sram/$macro.v")
done
if (( ${#models[@]} )); then
  models+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
fi

# Kit cells instantiated in the RTL, such as the clock gate
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
if grep -q '\bsg13g2_[a-z0-9_]*' "${rtl_files[@]}"; then
  models+=(-v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v")
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

rm -rf "$build/obj"
mkdir -p "$build"

verilator --cc --main --exe --timing --timescale 1ns/1ps \
  --prefix Vbench --top-module damietta_eq_tb -o bench \
  --x-initial unique --x-assign unique \
  --output-groups "$threads" --output-split-cfuncs 1000 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL --Mdir "$build/obj" -Irtl -Itb \
  "${models[@]}" "${rtl_files[@]}" "${bench_files[@]}" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "bench build failed"; exit 1; }

make -s -C "$build/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
  > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; echo "bench compile failed"; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes when its own last line is BENCH PASS and nothing
# failed, as sign-off judges it
verdict() {
  local log=$1
  if grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    echo FAIL
  elif [[ $(grep -v '^- \|^FIGURE \|^SIGNOFF \|^\s*$' "$log" | tail -1) == "BENCH PASS" ]]; then
    echo PASS
  else
    echo FAIL
  fi
}

selected=()
for plusargs in "${runs[@]}"; do
  if [[ -z $pattern || $plusargs == *"$pattern"* ]]; then
    selected+=("$plusargs")
  fi
done

for plusargs in "${selected[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  # shellcheck disable=SC2086
  ( "$build/obj/bench" +verilator+seed+1 $plusargs "+period_ns=$period_ns" > "$build/run.$name.log" 2>&1 || true ) &
  while (( $(jobs -rp | wc -l) >= threads )); do
    wait -n || true
  done
done
wait

failed=0
total=0
printf '%-62s %-6s %8s\n' "run" "result" "cpu s"
for plusargs in "${selected[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$build/run.$name.log
  result=$(verdict "$log")
  seconds=$(grep -o -- '- Verilator: cpu [0-9.]* s' "$log" | grep -o '[0-9.]*' | tail -1 || true)
  seconds=${seconds:-0}
  total=$(python3 -c "print(round($total + $seconds, 2))")
  printf '%-62s %-6s %8s\n' "$name" "$result" "$seconds"
  grep '^FIGURE ' "$log" | sed 's/^/    /' || true
  if [[ $result != PASS ]]; then
    failed=$((failed + 1))
    grep -m1 'BENCH FAIL\|%Error' "$log" | sed 's/^/    /' || true
  fi
done
echo "total cpu ${total} s, ${failed} of ${#selected[@]} runs failed"
(( failed == 0 ))
