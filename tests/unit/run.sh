#!/bin/sh
# ============================================================================
# run.sh
# Build and run the equalizer loop unit testbenches
# ============================================================================
#
# Usage: tests/unit/run.sh [bench ...]
# Benches: rls_arith bm acs rls4 rls5 rls6 (all when none is given).

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/loop
RTL=$ROOT/rtl
MODEL=$ROOT/model/eq_model_pkg.sv
UNIT=$ROOT/tests/unit
mkdir -p "$BUILD"

CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RLS_FILES="$RTL/eq_pkg.sv $RTL/rls_schedule_pkg.sv $RTL/rls_lane.sv $RTL/rls_reciprocal.sv \
$RTL/rls_datapath.sv $RTL/rls_engine.sv $RTL/tap_file.sv $RTL/clock_gate.sv \
-v $CELLS/sg13g2_udp.v -v $CELLS/sg13g2_stdcell.v"

build_and_run () {
  name=$1
  top=$2
  shift 2
  echo "== $name"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" -Mdir "$BUILD/obj_$name" "$@" > "$BUILD/$name.build.log" 2>&1; then
    echo "FAIL $name (build, see $BUILD/$name.build.log)"
    return 1
  fi
  "$BUILD/obj_$name/V$top" > "$BUILD/$name.log" 2>&1
  grep -E "^(PASS|FAIL)" "$BUILD/$name.log" || echo "FAIL $name (no result line)"
  grep -q '^PASS' "$BUILD/$name.log"
}

BENCHES=${*:-"rls_arith bm acs rls4 rls5 rls6"}
status=0
for bench in $BENCHES; do
  case $bench in
    rls_arith) build_and_run rls_arith rls_arith_tb $RTL/eq_pkg.sv $MODEL $RTL/rls_lane.sv \
                 $RTL/rls_reciprocal.sv $RTL/clock_gate.sv -v $CELLS/sg13g2_udp.v -v $CELLS/sg13g2_stdcell.v \
                 $UNIT/rls_arith_tb.sv || status=1 ;;
    bm)        build_and_run bm branch_metric_tb $RTL/eq_pkg.sv $MODEL $RTL/branch_metric.sv \
                 $UNIT/branch_metric_tb.sv || status=1 ;;
    acs)       build_and_run acs acs_tb $RTL/eq_pkg.sv $MODEL $RTL/acs.sv $UNIT/acs_tb.sv || status=1 ;;
    rls4|rls5|rls6)
               lanes=${bench#rls}
               build_and_run "$bench" rls_engine_tb -GRLS_MULTS="$lanes" $RLS_FILES $MODEL \
                 $UNIT/rls_engine_tb.sv || status=1 ;;
    *)         echo "unknown bench $bench"; status=1 ;;
  esac
done
exit $status
