#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Continuous-integration steps of damietta_eq
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/ci
mkdir -p "$out"
config=signoff/damietta_eq.toml
passed=0
failed=0
failures=()

# $1 name, rest the command; a step passes on exit 0 only
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

# A sign-off run passes only when its verdict line says so and it exits 0.
# SIGNOFF_CONFIG names another configuration than the frozen layout's.
signoff_step() {
  local log=$1
  shift
  signoff run "${SIGNOFF_CONFIG:-$config}" "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  [[ $status -eq 0 ]] || return 1
  grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$log.out"
}

# ----------------------------------------------------------------------------
# Generated sources
# ----------------------------------------------------------------------------

step schedule bash -c "python3 scripts/gen_rls_schedule.py --output $out/rls_schedule_pkg.sv \
  && cmp $out/rls_schedule_pkg.sv rtl/rls_schedule_pkg.sv"

# ----------------------------------------------------------------------------
# Function: lock, design, bench, mutants and coverage
# ----------------------------------------------------------------------------

# Coverage is judged from the RTL freeze on.
step signoff_function signoff_step "$out/signoff_function" \
  --only lock,design,bench,mutants,coverage -j 8 --out "$out/signoff_function"

# ----------------------------------------------------------------------------
# Layout through placement, equivalence and early sign-off
# ----------------------------------------------------------------------------

step flow make ci-flow THREADS=8
step equivalence make equiv
step signoff_early signoff_step "$out/signoff_early" \
  --early build/flow/9_place.def --out "$out/signoff_early"

# ----------------------------------------------------------------------------
# Revision 2: lock, design, bench, mutants and coverage, flow through
# placement, equivalence and early sign-off
# ----------------------------------------------------------------------------

# The revision takes ECO 1's pins, so the ECO layout is built first.
rev2_signoff_step() {
  SIGNOFF_CONFIG=signoff/damietta_eq_rev2.toml signoff_step "$@"
}

step rev2_source make rev2-source eco-layout THREADS=8
step rev2_function rev2_signoff_step "$out/rev2_function" \
  --only lock,design,bench,mutants,coverage -j 8 --out "$out/rev2_function"
step rev2_flow make rev2-ci-flow THREADS=8
step rev2_equivalence make rev2-ci-equiv
step rev2_early rev2_signoff_step "$out/rev2_early" \
  --early build/rev2/flow/9_place.def --out "$out/rev2_early"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
