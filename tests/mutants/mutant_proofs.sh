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

# ----------------------------------------------------------------------------
# Estimation side against a mutant
# ----------------------------------------------------------------------------

# The macros are cut out and their read data shared, which holds while both
# copies give them the same pins (asserted in est_miter.sv). Clock gates
# become flop enables, and registers that both copies load alike are merged
# with a check that they do, so that k-induction works on one datapath.
# Registers that a mutant can change are kept twice, with a lemma that the
# copies agree while running from a given tick on.
sources=$(python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if f not in ('rtl/hrpd.sv', 'rtl/hrpd_est.sv', 'rtl/hrpd_sram_256x64.sv')))")
python3 tests/mutants/est_cut.py rtl/hrpd_est.sv "$out/est_cut.sv"

prove_est() {
  local name=$1
  local expect=$2
  local extra=$3
  shift 3
  local work=$out/$name
  mkdir -p "$work"
  (cd "$root" && TMPDIR=/tmp yosys -q -l "$work/read.log" -p "read_slang --top est_miter $sources $extra \
      $out/est_cut.sv $work/est_cut_mutant.sv tests/mutants/est_miter.sv; hierarchy -top est_miter; \
      proc; flatten; memory_collect; memory_map; opt_clean; write_rtlil $work/est.il") ||
    { echo "mutant_proofs: $name does not read"; failures=$((failures + 1)); return; }
  python3 tests/mutants/gate_to_enable.py "$work/est.il" "$work/est_enable.il"
  python3 tests/mutants/merge_pairs.py "$work/est_enable.il" "$work/est_merged.il" "$@"
  printf '[options]\nmode prove\ndepth 16\n\n[engines]\nsmtbmc yices\n\n[script]\nread_rtlil est_merged.il\nprep -top est_miter\nsetundef -zero -init\n\n[files]\n%s\n' \
    "$work/est_merged.il" > "$work.sby"
  timeout 5400 sby -f -d "$work/sby" "$work.sby" > "$work.log" 2>&1 || true
  local status
  status=$(grep -o 'DONE ([A-Z]*' "$work.log" | tail -1 | sed 's/DONE (//')
  status=${status:-ERROR}
  grep -E 'summary: (engine|Elapsed clock)|failed assertion|DONE' "$work.log" | head -6 | sed "s/^/  /"
  if [ "$status" = "$expect" ]; then
    echo "mutant_proofs: $name $status as expected"
  else
    echo "mutant_proofs: $name $status, expected $expect"
    failures=$((failures + 1))
  fi
}

# Lemma ticks: the readout gate opens at 2038 and the feedback readout
# starts at 2048; its first window is complete at 2058 and the correlators
# clear at 2062. The LMS datapath reloads in every cycle from 4139, one
# stage a cycle, and every trim has been rewritten by 4152.
valid_lemmas=(--keep '^valid_delay$=2050' --keep '\.(product_valid|term_valid|square_valid)$=2050')
sum_lemmas=(--keep '\.(re_low|re_high|re_carry|im_low|im_high|im_carry|energy_low|energy_high|energy_carry)$=2063')
lms_lemmas=(--keep '^u_lms\.(gain_step|phase_step|energy_target)$=4140'
            --keep '^u_lms\.(error_re|gain_new|phase_new)$=4141'
            --keep '^u_lms\.error_pair$=4142'
            --keep '^u_lms\.projection$=4143'
            --keep '^u_lms\.(scaled|scaled_sticky)$=4144'
            --keep '^u_lms\.trim_new\[[0-7]\]$=4152')
free_data=(--free '^u_track\.delay_next$' --free 'energy\.term$')

# Mutant 10: the core reset and a cancel leave valid_delay as it shifts
mkdir -p "$out/m10"
python3 tests/mutants/mutate.py rtl/hrpd_est.sv "$out/m10/est_mutant.sv" \
"      valid_delay <= '0;
      first_delay <= '0;" \
"      valid_delay <= INTERP_LATENCY'({valid_delay, window_valid});
      first_delay <= '0;"
python3 tests/mutants/est_cut.py "$out/m10/est_mutant.sv" "$out/m10/est_cut_mutant.sv" --name hrpd_est_cut_mutant
prove_est m10 PASS "" "${valid_lemmas[@]}" "${sum_lemmas[@]}" "${lms_lemmas[@]}" "${free_data[@]}" \
  --free '\.(re_term|im_term)$'

# Mutant 29: the core reset and a cancel set bit 0 of the feedback load
mkdir -p "$out/m29"
python3 tests/mutants/mutate.py --rename hrpd_readout rtl/hrpd_readout.sv "$out/m29/readout_mutant.sv" \
"          read      <= 4'b0000;
          load      <= 4'b0000;" \
"          read      <= 4'b0000;
          load      <= (group == 1) ? 4'b0001 : 4'b0000;"
python3 tests/mutants/est_cut.py rtl/hrpd_est.sv "$out/m29/est_cut_mutant.sv" --name hrpd_est_cut_mutant \
  --use hrpd_readout=hrpd_readout_mutant
# The interpolator, products and terms of the mutant copy follow the
# design's from the tick at which their inputs agree: they load in every
# running cycle from 2038 and form a pipeline of fixed depth behind the
# window (2058), so they agree from 2059, 2060, 2061 and 2062. Before that
# they are left free, which covers any value the mutant gives them.
prove_est m29 PASS "$out/m29/readout_mutant.sv" "${sum_lemmas[@]}" "${lms_lemmas[@]}" "${free_data[@]}" \
  --keep '^u_readout\.unpack\[1\]\.(load|low_half|high_half)$=2045' \
  --keep '^u_readout\.unpack\[1\]\.word$=2052' \
  --keep '^u_readout\.feedback_count$=2049' \
  --keep '^u_readout\.(window_valid|window_first)$=2050' \
  --keep '^u_readout\.(window_i|window_q)$=2058' \
  --keep '^(valid_delay|first_delay)$=2052' \
  --keep '\.(product_valid|product_clear|square_valid|square_clear)$=2053' \
  --keep '\.(term_valid|term_clear)$=2054' \
  --follow '\.u_interp\.(outer|inner)_=2059' \
  --follow '\.u_interp\.y_[iq]$=2060' \
  --follow 'correlator\.y[iq]_b[iq]_(high|low)$=2061' \
  --follow 'correlator\.(re_term|im_term)$=2062' \
  --free '\.u_interp\.' \
  --free 'correlator\.(y[iq]_b[iq]_(high|low)|re_term|im_term)$' \
  --free '^u_basis\.u_(weight|replica)_rotator\.st14_[xy]$'

# A delay estimate that resets to the wrong value must fail
mkdir -p "$out/est_bad"
python3 tests/mutants/mutate.py --rename hrpd_lms rtl/hrpd_lms.sv "$out/est_bad/lms_mutant.sv" \
"    if (rst || init_apply)
      delay_estimate <= delay_init;" \
"    if (rst || init_apply)
      delay_estimate <= delay_init ^ 11'd1;"
python3 tests/mutants/est_cut.py rtl/hrpd_est.sv "$out/est_bad/est_cut_mutant.sv" --name hrpd_est_cut_mutant \
  --use hrpd_lms=hrpd_lms_mutant
prove_est est_bad FAIL "$out/est_bad/lms_mutant.sv" "${valid_lemmas[@]}" "${sum_lemmas[@]}" "${lms_lemmas[@]}"

if [ "$failures" -ne 0 ]; then
  echo "mutant_proofs: $failures proofs not as expected"
  exit 1
fi
echo "mutant_proofs: every proof as expected"
