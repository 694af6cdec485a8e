#!/usr/bin/env bash
# ============================================================================
# nlag_check.sh  Closed-loop bench runs at other N_LAG values
# ============================================================================

set -euo pipefail

out=${NLAG_OUT:-build/nlag}
lags=${NLAG_VALUES:-2 3 4 5}
runs=${NLAG_RUNS:-workload tracker ratio_edges}
jobs=${NLAG_JOBS:-4}
root=$(pwd)
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# ----------------------------------------------------------------------------
# Cases and benches, one folder per N_LAG
# ----------------------------------------------------------------------------

build_one() {
  local lags=$1
  local folder=$out/$lags
  mkdir -p "$folder"
  python3 tests/gen_cases.py --n-lag "$lags" --out "$folder/tests/cases" $runs > "$folder/cases.log" 2>&1 ||
    { echo "N_LAG=$lags: case generation failed"; tail -5 "$folder/cases.log"; return 1; }

  # The bench sets no parameter of the design, so its copy here does
  sed "s/^  hrpd dut (/  hrpd #(.N_LAG($lags)) dut (/" tb/hrpd_tb.sv > "$folder/hrpd_tb.sv"
  grep -q "hrpd #(.N_LAG($lags)) dut" "$folder/hrpd_tb.sv" ||
    { echo "N_LAG=$lags: the bench copy does not set N_LAG"; return 1; }

  verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      --top-module hrpd_tb --Mdir "$folder/obj" -o bench \
      $rtl tb/models/fakeram_256x64.sv "$folder/hrpd_tb.sv" > "$folder/build.log" 2>&1 ||
    { echo "N_LAG=$lags: bench build failed"; tail -5 "$folder/build.log"; return 1; }
}

export -f build_one
export out runs rtl
rm -rf "$out"
mkdir -p "$out"
printf '%s\n' $lags | xargs -P "$jobs" -I{} bash -c 'build_one {}'

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failures=0
for lags in $lags; do
  for run in $runs; do
    log=$out/$lags/$run.log
    (cd "$out/$lags" && timeout 300 ./obj/bench +test="$run" +period_ns=1) > "$log" 2>&1 || true
    if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      result=PASS
    else
      result=FAIL
      failures=$((failures + 1))
    fi
    note=$(grep -m1 "^NOTE $run:" "$log" || echo "no result line")
    echo "nlag_check: N_LAG=$lags $run $result ($note)"
  done
done

cd "$root"
if [ "$failures" -ne 0 ]; then
  echo "nlag_check: $failures runs failed"
  exit 1
fi
echo "nlag_check: every run passed"
