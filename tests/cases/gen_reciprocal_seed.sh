#!/usr/bin/env bash
# ============================================================================
# gen_reciprocal_seed.sh
# Build the generator and write reciprocal_seed.txt
# ============================================================================

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/cases
out=${1:-$root/tests/cases/reciprocal_seed.txt}
if [ $# -gt 0 ]; then shift; fi

mkdir -p "$build"

# Mutant model
# The copy is renamed to eq_mutant_pkg and clears one seed bit in the RLS
# reciprocal of one antenna, leaving the 1/LAMBDA reciprocal alone. Every
# pattern must match exactly one line of the model, so that a change there
# stops the build instead of leaving a copy that mutates nothing.
mutant=$build/eq_mutant_pkg.sv
cp "$root/model/eq_model_pkg.sv" "$mutant"

edit() {
  local matches
  matches=$(grep -c -e "$1" "$mutant" || true)
  if [ "$matches" -ne 1 ]; then
    echo "gen_reciprocal_seed.sh: '$1' matches $matches lines of model/eq_model_pkg.sv, expected 1" >&2
    exit 1
  fi
  sed -i -e "s/$1/$2/" "$mutant"
}

edit '^package eq_model_pkg;$' \
     'package eq_mutant_pkg;\n  int mutant_antenna;\n  int mutant_bit;\n  int rls_antenna;'
edit '^\( *\)function automatic int recip(input longint value);$' \
     '\1function automatic int recip(input longint value, input bit mutant = 0);'
edit "^\( *\)x = longint'(recip_seed(int'((mantissa >> 16) & 63)));$" \
     "&\n\1if (mutant) x[mutant_bit] = 1'b0;"
edit "^\( *\)detail\.r = recip(longint'(detail\.gamma));$" \
     "\1detail.r = recip(longint'(detail.gamma), rls_antenna == mutant_antenna);"
edit '^\( *\)antenna_taps = taps\[antenna\];$' \
     '&\n\1rls_antenna = antenna;'

# Generator
verilator --binary -j 4 -Mdir "$build/obj" --top-module gen_reciprocal_seed \
  "$root/model/eq_model_pkg.sv" \
  "$mutant" \
  "$root/tb/eq_channel_pkg.sv" \
  "$root/tests/cases/gen_reciprocal_seed.sv" > "$build/build.log" 2>&1 || {
  echo "gen_reciprocal_seed.sh: build failed, see $build/build.log" >&2
  exit 1
}

# Case file
# Written beside the target first, so a failed run leaves the old file.
rm -f "$out.new"
"$build/obj/Vgen_reciprocal_seed" "+out=$out.new" "$@"
test -s "$out.new"
mv "$out.new" "$out"
echo "wrote $out"
