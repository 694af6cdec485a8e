#!/usr/bin/env bash
# ============================================================================
# gate_proofs.sh  Each gated unit proved against its ungated copy
# ============================================================================

set -uo pipefail

out=${FORMAL_OUT:-build/gate_proofs}
depth=${GATE_PROOF_DEPTH:-4}
bound=${GATE_PROOF_BOUND:-20}
proof_seconds=1800
macro_model=tb/models/fakeram_256x64.sv

mkdir -p "$out"
out=$(cd "$out" && pwd)
failures=0

# ----------------------------------------------------------------------------
# One proof
# ----------------------------------------------------------------------------

# prove NAME EXPECT UNIT "FILES" [--edit FILE BEFORE AFTER]... -- MITER OPTIONS
# EXPECT is PASS for the design and FAIL for a bad input. A proof whose
# induction does not close is run again as a bounded check and reported so.
prove() {
  local name=$1
  local expect=$2
  local unit=$3
  local files=($4)
  shift 4
  local work=$out/$name
  rm -rf "$work"
  mkdir -p "$work/rtl"

  local copies=("$work/rtl/hrpd_clock_gate.sv")
  cp rtl/hrpd_clock_gate.sv "$work/rtl/"
  for file in "${files[@]}"; do
    cp "$file" "$work/rtl/"
    copies+=("$work/rtl/$(basename "$file")")
  done
  while [ $# -gt 0 ] && [ "$1" = --edit ]; do
    python3 tests/gates/edit_copy.py "$work/rtl/$(basename "$2")" "$3" "$4" ||
      { echo "gate_proofs: $name edit not applied"; failures=$((failures + 1)); return; }
    shift 4
  done
  [ "${1:-}" = -- ] && shift

  # Gated copy, ungated copy with renamed modules, and the miter
  python3 tests/gates/open_copy.py --gate-module hrpd_clock_gate_pass "$work/open" "${copies[@]}" \
      > "$work/open_files.txt" &&
  TMPDIR=/tmp yosys -q -l "$work/ports.log" -p "read_slang --top $unit ${copies[*]}; proc; write_json $work/ports.json" \
      > /dev/null &&
  python3 tests/gates/gate_proof_miter.py "$work/ports.json" "$unit" "$work/miter.sv" "$@" &&
  TMPDIR=/tmp yosys -q -l "$work/read.log" -p "read_slang --top ${unit}_miter ${copies[*]} \
      tests/gates/hrpd_clock_gate_pass.sv $(tr '\n' ' ' < "$work/open_files.txt") $work/miter.sv; \
      proc; flatten; opt_clean; write_rtlil $work/raw.il" > /dev/null &&
  python3 tests/gates/gate_enables.py "$work/raw.il" "$work/miter.il" ||
    { echo "gate_proofs: $name does not elaborate (see $work)"; failures=$((failures + 1)); return; }

  # k-induction, then a bounded check if the induction does not close
  local status kind
  run_sby() {
    local mode=$1
    local steps=$2
    printf '[options]\nmode %s\ndepth %s\n\n[engines]\nsmtbmc yices\n\n[script]\nread_rtlil miter.il\nprep -top %s_miter\nsetundef -anyseq\nsetundef -zero -init\n\n[files]\n%s\n' \
      "$mode" "$steps" "$unit" "$work/miter.il" > "$work/$mode.sby"
    timeout "$proof_seconds" sby -f -d "$work/$mode" "$work/$mode.sby" > "$work/$mode.log" 2>&1
    status=$(grep -o 'DONE ([A-Z]*' "$work/$mode.log" | tail -1 | sed 's/DONE (//')
    status=${status:-ERROR}
  }
  run_sby prove "$depth"
  kind="proved by k-induction at depth $depth"
  if [ "$status" = UNKNOWN ]; then
    run_sby bmc "$bound"
    kind="bounded only: induction did not close at depth $depth, no counterexample in $bound cycles"
  fi
  if [ "$status" = FAIL ]; then
    local line
    line=$(grep -h -o 'miter\.sv:[0-9]*' "$work/prove.log" | head -1 | cut -d: -f2)
    kind="counterexample, first failed line: $(sed -n "${line:-0}p" "$work/miter.sv" | sed 's/^ *//')"
  fi

  if [ "$status" = "$expect" ]; then
    echo "gate_proofs: $name $status as expected, $kind"
  else
    echo "gate_proofs: $name $status, expected $expect ($kind; see $work)"
    failures=$((failures + 1))
  fi
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

prove fwd_head PASS hrpd_fwd_head rtl/hrpd_fwd_head.sv -- --reset rst
prove replica_gain PASS hrpd_replica_gain rtl/hrpd_replica_gain.sv -- --reset rst
prove trim_mult PASS hrpd_trim_mult rtl/hrpd_trim_mult.sv -- --reset rst

# The LMS write values load only through their gate and are compared after
# its open edges, with every other register and output in every cycle
prove coef_bank PASS hrpd_coef_bank "rtl/hrpd_coef_bank.sv rtl/hrpd_sync.sv" -- \
  --reset rst --reset rst_held --reset config_rst --reset config_rst_held --loaded 'commit_*=u_commit_gate'

# The macro model's read data is unknown after an edge without an access
prove sram PASS hrpd_sram_256x64 "rtl/hrpd_sram_256x64.sv $macro_model" -- \
  --reset rst --after read_data=chip_enable --skip u_ram.rd_out --watch u_ram.memory=address

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

prove fwd_head_bad FAIL hrpd_fwd_head rtl/hrpd_fwd_head.sv \
  --edit rtl/hrpd_fwd_head.sv '.enable      (token_c | rst),' '.enable      (rst),' -- --reset rst

prove trim_mult_bad FAIL hrpd_trim_mult rtl/hrpd_trim_mult.sv \
  --edit rtl/hrpd_trim_mult.sv 'assign scale_load = token_w | token_c | rst | rst_previous;' \
  'assign scale_load = token_w | token_c | rst;' -- --reset rst

prove coef_bank_bad FAIL hrpd_coef_bank "rtl/hrpd_coef_bank.sv rtl/hrpd_sync.sv" \
  --edit rtl/hrpd_coef_bank.sv '.enable      (commit_write | apply | rst),' '.enable      (apply | rst),' -- \
  --reset rst --reset rst_held --reset config_rst --reset config_rst_held --loaded 'commit_*=u_commit_gate'

prove sram_bad FAIL hrpd_sram_256x64 "rtl/hrpd_sram_256x64.sv $macro_model" \
  --edit rtl/hrpd_sram_256x64.sv '.enable      (chip_enable | rst),' '.enable      (write_enable | rst),' -- \
  --reset rst --after read_data=chip_enable --skip u_ram.rd_out --watch u_ram.memory=address

if [ "$failures" -ne 0 ]; then
  echo "gate_proofs: FAIL: $failures proofs not as expected"
  exit 1
fi
echo "gate_proofs: PASS, every proof as expected"
