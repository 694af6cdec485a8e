#!/usr/bin/env bash
# ============================================================================
# mutant_proofs.sh  Equivalence proofs of surviving mutants
# ============================================================================

set -euo pipefail

out=${FORMAL_OUT:-build/formal}
root=$(pwd)
mkdir -p "$out"
out=$(cd "$out" && pwd)

# ----------------------------------------------------------------------------
# Mutant copies
# ----------------------------------------------------------------------------

# Mutant 21: bit 6 of the feedback capture index set while the index holds
python3 tests/mutants/mutate.py --rename hrpd_capture rtl/hrpd_capture.sv "$out/capture_m21.sv" \
"        else if (active)
          index <= index + 11'd1;" \
"        else if (active)
          index <= index + 11'd1;
        else if (group == 1)
          index <= index | 11'd64;"

# The same bit set while the index counts, which must fail
python3 tests/mutants/mutate.py --rename hrpd_capture rtl/hrpd_capture.sv "$out/capture_bad.sv" \
"        else if (active)
          index <= index + 11'd1;" \
"        else if (active)
          index <= (group == 1) ? ((index + 11'd1) | 11'd64) : (index + 11'd1);"

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# Registers start at zero, as after the power-up reset has flushed them
prove() {
  local name=$1
  local top=$2
  local expect=$3
  shift 3
  local files=("$@")
  local sby=$out/$name.sby
  {
    printf '[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n'
    printf 'read_slang --top %s' "$top"
    for file in "${files[@]}"; do printf ' %s' "$(basename "$file")"; done
    printf '\nprep -top %s\nsetundef -zero -init\n\n[files]\n' "$top"
    for file in "${files[@]}"; do printf '%s\n' "$file"; done
  } > "$sby"
  timeout 1800 sby -f -d "$out/$name" "$sby" > "$out/$name.log" 2>&1 || true
  local status
  status=$(grep -o 'DONE ([A-Z]*' "$out/$name.log" | tail -1 | sed 's/DONE (//')
  status=${status:-ERROR}
  grep -E 'summary:|engine_0: (Status|##)|DONE' "$out/$name.log" | tail -4 | sed "s/^/  /"
  if [ "$status" = "$expect" ]; then
    echo "mutant_proofs: $name $status as expected"
  else
    echo "mutant_proofs: $name $status, expected $expect"
    failures=$((failures + 1))
  fi
}

failures=0
prove m21 capture_miter PASS \
  "$root/rtl/hrpd_capture.sv" "$out/capture_m21.sv" "$root/tests/mutants/capture_miter.sv"
prove m21_bad capture_miter FAIL \
  "$root/rtl/hrpd_capture.sv" "$out/capture_bad.sv" "$root/tests/mutants/capture_miter.sv"

if [ "$failures" -ne 0 ]; then
  echo "mutant_proofs: $failures proofs not as expected"
  exit 1
fi
echo "mutant_proofs: every proof as expected"
