#!/usr/bin/env bash
# ============================================================================
# gate_check_test.sh  The gate check on broken gate enables
# ============================================================================

set -uo pipefail

out=${GATE_OUT:-build/gates_test}
mkdir -p "$out"
out=$(cd "$out" && pwd)
failures=0

# Each bad input must make gate_check.sh fail after a clean build, with a
# mismatch line that matches its pattern in one of the case logs
expect_failure() {
  local name=$1
  local pattern=$2
  shift 2
  local folder=$out/$name
  echo "gate_check_test: $name"
  if GATE_OUT=$folder bash tests/gates/gate_check.sh "$@" > "$folder.log" 2>&1; then
    echo "gate_check_test: FAIL: $name passes the gate check"
    failures=$((failures + 1))
  elif [ ! -x "$folder/obj/gate_miter" ]; then
    tail -5 "$folder.log"
    echo "gate_check_test: FAIL: $name did not build, so its failure proves nothing"
    failures=$((failures + 1))
  else
    line=$(grep -h -E "$pattern" "$folder"/*.*.log | head -1 || true)
    if [ -z "$line" ]; then
      grep -h '^gate_check' "$folder.log" | tail -3
      echo "gate_check_test: FAIL: $name fails without a line that matches '$pattern'"
      failures=$((failures + 1))
    else
      echo "  $line"
      echo "gate_check_test: $name fails as expected ($(grep -c ' fails, exit ' "$folder.log") runs failed)"
    fi
  fi
}

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Coefficient token dropped from the active phase gate
expect_failure phi_token 'HOLD MISMATCH .* u_forward\.u_fwd_head\.u_phi_gate closed' \
  --edit rtl/hrpd_fwd_head.sv '.enable      (token_c | rst),' '.enable      (rst),'

# Each macro gated by its chip enable of the cycle before
expect_failure macro_stale 'HOLD MISMATCH .* u_est\.u_(ref|fb)[0-3]\.u_clock_gate closed, .*\.memory\[' \
  --edit rtl/hrpd_sram_256x64.sv '  logic gated_clk;' '  logic gated_clk;
  logic chip_enable_previous;

  always_ff @(posedge clk) chip_enable_previous <= chip_enable;' \
  --edit rtl/hrpd_sram_256x64.sv '.enable      (chip_enable | rst),' '.enable      (chip_enable_previous | rst),'

# Stage-14 sums not clocked in the cycle after the core reset
expect_failure scale_reset 'HOLD MISMATCH .* u_forward\.u_trim_mult\.u_scale_gate closed, u_forward\.u_trim_mult\.st14_scale' \
  --edit rtl/hrpd_trim_mult.sv 'assign scale_load = token_w | token_c | rst | rst_previous;' \
  'assign scale_load = token_w | token_c | rst;'

# LMS write values clocked only in the reset, which only the shadows show
expect_failure commit_write 'MITER MISMATCH .* u_coef_bank\.u_shadow_gate ' \
  --edit rtl/hrpd_coef_bank.sv '.enable      (lms_write | rst),' '.enable      (rst),'

# Readout gate without its unit enable, which only the ports show
expect_failure readout_idle 'PORT MISMATCH' \
  --edit rtl/hrpd_est.sv '.enable      (readout_enable | rst),' '.enable      (rst),'

# ----------------------------------------------------------------------------
# A run that cannot complete
# ----------------------------------------------------------------------------

echo "gate_check_test: missing_case"
if GATE_OUT=$out/missing_case GATE_CASES=no_such_case bash tests/gates/gate_check.sh > "$out/missing_case.log" 2>&1; then
  echo "gate_check_test: FAIL: a case without files passes"
  failures=$((failures + 1))
elif ! grep -q 'no_such_case hold fails' "$out/missing_case.log"; then
  tail -3 "$out/missing_case.log"
  echo "gate_check_test: FAIL: a case without files fails for another reason"
  failures=$((failures + 1))
else
  echo "gate_check_test: missing_case fails as expected"
fi

if [ "$failures" -ne 0 ]; then
  echo "gate_check_test: FAIL: $failures bad inputs not caught as expected"
  exit 1
fi
echo "gate_check_test: PASS, every bad input fails the gate check"
