#!/usr/bin/env bash
# ============================================================================
# run.sh
# Periphery unit benches with Verilator
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/periphery}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

flags=(--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN
       -DFUNCTIONAL --x-assign unique --x-initial unique)
cell_models=(-v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v")
sram_models=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
             "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
             "$srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v")

declare -A sources
sources[tb_sample_writer]="rtl/sample_writer.sv rtl/sram_512x64.sv rtl/reset_sync.sv"
sources[tb_axi_regs]="rtl/axi_regs.sv rtl/reset_sync.sv"
sources[tb_training_correlator]="model/eq_model_pkg.sv rtl/training_correlator.sv rtl/clock_gate.sv"
sources[tb_traceback]="model/eq_model_pkg.sv rtl/traceback.sv rtl/sram_256x16.sv"
sources[tb_eq_sequencer]="rtl/eq_sequencer.sv rtl/clock_gate.sv"
sources[tb_clock_gate]="rtl/clock_gate.sv"

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(tb_sample_writer tb_axi_regs tb_training_correlator tb_traceback tb_eq_sequencer tb_clock_gate)
fi

passed=0
failed=0
for bench in "${benches[@]}"; do
  files=()
  for file in ${sources[$bench]}; do
    files+=("$root/$file")
  done
  log=$build/$bench.log
  if verilator "${flags[@]}" --top-module "$bench" --Mdir "$build/$bench" \
       "${files[@]}" "${sram_models[@]}" "${cell_models[@]}" \
       "$root/tests/unit_periphery/$bench.sv" > "$build/$bench.build.log" 2>&1 &&
     "$build/$bench/V$bench" +verilator+seed+${SEED:-1} > "$log" 2>&1 &&
     [ "$(grep -E '^(PASS|FAIL)$' "$log" | tail -n 1)" = "PASS" ]; then
    echo "$bench: PASS"
    passed=$((passed + 1))
  else
    echo "$bench: FAIL (see $log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
