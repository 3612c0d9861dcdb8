#!/usr/bin/env bash
# ============================================================================
# size.sh
# Mapped cell count of the periphery units
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/periphery}
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
mkdir -p "$build"

declare -A sources
sources[sample_writer]="rtl/sample_writer.sv"
sources[training_correlator]="rtl/training_correlator.sv rtl/clock_gate.sv"
sources[traceback]="rtl/traceback.sv"
sources[eq_sequencer]="rtl/eq_sequencer.sv rtl/clock_gate.sv"
sources[axi_regs]="rtl/axi_regs.sv"
sources[reset_sync]="rtl/reset_sync.sv"

units=("$@")
if [ ${#units[@]} -eq 0 ]; then
  units=(sample_writer training_correlator traceback eq_sequencer axi_regs reset_sync)
fi

for unit in "${units[@]}"; do
  files=()
  for file in ${sources[$unit]}; do
    files+=("$root/$file")
  done
  yosys -m slang -q -l "$build/size_$unit.log" -p "
    read_liberty -lib $liberty
    read_slang ${files[*]} --top $unit
    synth -top $unit -flatten
    dfflibmap -liberty $liberty
    abc -liberty $liberty
    opt_clean
    tee -o $build/size_$unit.stat stat -liberty $liberty
  " > /dev/null 2>&1
  cells=$(awk '$NF == "cells" {print $1; exit}' "$build/size_$unit.stat")
  flops=$(grep -E 'sg13g2_(dfrbp|dfrbpq|sdfbbp|dfbbp|dlh|dllr|sdfrbp|sdfrbpq)[a-z_0-9]*' "$build/size_$unit.stat" | awk '{s += $1} END {print s + 0}')
  printf '%-22s %8s cells %6s flops\n' "$unit" "${cells:-?}" "$flops"
done
