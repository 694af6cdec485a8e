#!/usr/bin/env bash
# ============================================================================
# mutant_tests.sh  Directed run against the mod-3 capture count mutants
# ============================================================================

set -euo pipefail

out=${MUTANT_OUT:-build/mutants}
jobs=${MUTANT_JOBS:-4}
root=$(pwd)
mkdir -p "$out"
out=$(cd "$out" && pwd)
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

python3 tests/gen_cases.py --out "$out/tests/cases" capture_preset

# ----------------------------------------------------------------------------
# Design and mutants
# ----------------------------------------------------------------------------

# Bit 1 of the reduction total - 3 stuck at 0 in one base-4 digit of the
# sequencer's mod-3 sum. Digit 0 never reaches a total of 5.
variants="original"
for digit in 1 2 3 4 5 6 7; do
  mkdir -p "$out/digit$digit"
  python3 tests/mutants/mutate.py rtl/hrpd_est_seq.sv "$out/digit$digit/hrpd_est_seq.sv" \
    "      residue = (total >= 3'd3) ? 2'(total - 3'd3) : 2'(total);" \
    "      residue = (total >= 3'd3) ? (2'(total - 3'd3) & ((digit == $digit) ? 2'b01 : 2'b11)) : 2'(total);"
  variants="$variants digit$digit"
done

build_one() {
  local variant=$1
  local files=$rtl
  mkdir -p "$out/$variant"
  if [ "$variant" != "original" ]; then
    files=${files/rtl\/hrpd_est_seq.sv/$out/$variant/hrpd_est_seq.sv}
  fi
  verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      --top-module preset_tb --Mdir "$out/$variant/obj" -o bench \
      $files tb/models/fakeram_256x64.sv tb/hrpd_tb.sv tests/mutants/preset_tb.sv > "$out/$variant/build.log" 2>&1 ||
    { echo "$variant: bench build failed"; tail -5 "$out/$variant/build.log"; return 1; }
}

export -f build_one
export out rtl
printf '%s\n' $variants | xargs -P "$jobs" -I{} bash -c 'build_one {}'

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failures=0
for variant in $variants; do
  log=$out/$variant/capture_preset.log
  (cd "$out" && timeout 120 "./$variant/obj/bench" +test=capture_preset +period_ns=1) > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=PASS
  else
    result=FAIL
  fi
  expected=FAIL
  [ "$variant" = "original" ] && expected=PASS
  [ "$result" = "$expected" ] || failures=$((failures + 1))
  echo "mutant_tests: $variant $result, expected $expected ($(grep -m1 -E '^(MISMATCH|BENCH FAIL|NOTE capture_preset)' "$log" || echo 'no result line'))"
done

cd "$root"
if [ "$failures" -ne 0 ]; then
  echo "mutant_tests: $failures variants not as expected"
  exit 1
fi
echo "mutant_tests: the design passes and every mutant fails"
