#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the model tests in Verilator
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/model
tests=${*:-$(cd "$root/tests/model" && ls test_*.sv | sed 's/\.sv$//')}
failed=0

# Extra options (a define such as -DCONJUGATE_ERROR) come from MODEL_OPTIONS
for test in $tests; do
  mkdir -p "$build/$test"

  if ! verilator --binary --timing -j 4 ${MODEL_OPTIONS:-} \
        -Mdir "$build/$test" --top "$test" \
        "$root/model/eq_model_pkg.sv" \
        "$root/tb/eq_channel_pkg.sv" \
        "$root/tests/model/$test.sv" > "$build/$test/build.log" 2>&1; then
    echo "$test: build failed, see $build/$test/build.log"
    failed=1
    continue
  fi

  "$build/$test/V$test" > "$build/$test/run.log" 2>&1
  grep -v -e '^- ' "$build/$test/run.log"

  if grep -qx 'MODEL PASS' "$build/$test/run.log"; then
    echo "$test: pass"
  else
    echo "$test: FAIL"
    failed=1
  fi
done

exit $failed
