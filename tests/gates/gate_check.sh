#!/usr/bin/env bash
# ============================================================================
# gate_check.sh  Gated against ungated hrpd on every case
# ============================================================================

set -euo pipefail

out=${GATE_OUT:-build/gates}
threads=${THREADS:-2}
cases=${GATE_CASES:-$(ls tests/cases)}
macro_model=tb/models/fakeram_256x64.sv
case_seconds=600

# The estimation unit gates stop whole pipelines while the unit is idle, and
# those registers need not hold (Specification, section 3.3 Clock gating).
# The ungated copy keeps them real, so the rest of the design sees the same
# estimation side, and a second run with +open_all compares the ports alone.
idle_gates=(u_est.u_capture_gate u_est.u_readout_gate u_est.u_update_gate)

# These load only through their gate and are read only after its open edges
# (Specification, section 3.3 Clock gating)
loaded_registers=(u_coef_bank.commit_{trim,g3,phi3,g5,phi5})

# Optional edits of the RTL copy, each FILE BEFORE AFTER, for the bad inputs
edits=()
while [ $# -gt 0 ]; do
  case $1 in
    --edit) edits+=("$2" "$3" "$4"); shift 4 ;;
    *) echo "gate_check: unknown argument $1"; exit 2 ;;
  esac
done

fail() {
  echo "gate_check: FAIL: $*"
  exit 1
}

mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/rtl" "$out/open" "$out/obj" "$out/cases" "$out"/*.log

# ----------------------------------------------------------------------------
# RTL copy
# ----------------------------------------------------------------------------

mapfile -t sources < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
macros=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")
[ ${#sources[@]} -gt 0 ] || fail "design.json lists no RTL"
mkdir -p "$out/rtl"
copies=()
for source in "${sources[@]}"; do
  cp "$source" "$out/rtl/"
  copies+=("$out/rtl/$(basename "$source")")
done

for ((index = 0; index < ${#edits[@]}; index += 3)); do
  target=$out/rtl/$(basename "${edits[index]}")
  [ -f "$target" ] || fail "no RTL file ${edits[index]} to edit"
  python3 tests/gates/edit_copy.py "$target" "${edits[index+1]}" "${edits[index+2]}" ||
    fail "edit of ${edits[index]} not applied"
  echo "gate_check: edited $(basename "$target")"
done

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

# The reader keeps scope records of every instance, which name the gates
TMPDIR=/tmp yosys -q -l "$out/elaborate.log" -p "read_slang --keep-hierarchy --top hrpd $macro_model ${copies[*]}; \
    hierarchy -top hrpd; proc; flatten; write_json $out/hrpd_flat.json" > /dev/null ||
  fail "yosys does not elaborate the RTL copy (see $out/elaborate.log)"

options=(--clock clk --clock ring_clk)
for macro in $macros; do options+=(--macro "$macro"); done
for gate in "${idle_gates[@]}"; do options+=(--idle "$gate"); done
for pattern in "${loaded_registers[@]}"; do options+=(--loaded "$pattern"); done
python3 tests/gates/gate_registers.py "$out/hrpd_flat.json" "$out" "${options[@]}" | tee "$out/gate_table.txt" ||
  fail "no register map"

# ----------------------------------------------------------------------------
# Ungated copy and build
# ----------------------------------------------------------------------------

python3 tests/gates/open_copy.py "$out/open" "${copies[@]}" "$macro_model" > "$out/open_files.txt" ||
  fail "no ungated copy"
mapfile -t open_files < "$out/open_files.txt"

# Read data of an unaccessed macro becomes a fresh random value, so a read
# that uses it shows up as a mismatch. Both copies start from zeros.
verilator --binary --timing -j "$threads" --x-assign unique --x-initial 0 \
    -Wno-fatal -Wno-lint -Wno-style --top-module gate_miter_tb -Mdir "$out/obj" -o gate_miter \
    +incdir+"$out" "$out/gate_plan_pkg.sv" "$macro_model" "${copies[@]}" \
    tests/gates/hrpd_clock_gate_open.sv "${open_files[@]}" tests/gates/gate_miter_tb.sv > "$out/build.log" 2>&1 ||
  { tail -20 "$out/build.log"; fail "the miter does not build (see $out/build.log)"; }
[ -x "$out/obj/gate_miter" ] || fail "no miter binary"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Every case holds the core reset for many cycles, so a copy of the workload
# adds a one-cycle reset, which the stage-14 sums need their gate for
python3 tests/gates/short_reset_case.py tests/cases/workload "$out/cases/short_reset" 30000 ||
  fail "no short-reset case"

# Each case runs against the ungated copy with the idle gates real, which
# compares every register, and with every gate open, which compares the ports
failed=0
ran=0
for name in $cases short_reset; do
  folder=tests/cases
  [ "$name" = short_reset ] && folder=$out/cases
  for reference in hold open_all; do
    log=$out/$name.$reference.log
    status=0
    timeout "$case_seconds" "$out/obj/gate_miter" +cases="$folder" +test="$name" +"$reference" \
        +verilator+rand+reset+2 +verilator+seed+1 > "$log" 2>&1 || status=$?
    ran=$((ran + 1))
    if [ "$status" -eq 0 ] && [ "$(grep -c '^GATE CHECK ' "$log")" -eq 1 ] && grep -q "^GATE CHECK PASS $name\$" "$log"; then
      echo "gate_check: $name $reference passes ($(grep '^NOTE' "$log" | sed 's/^NOTE [^:]*: //'))"
    else
      failed=$((failed + 1))
      grep -E '^(MITER|HOLD|PORT) MISMATCH' "$log" | head -5 | sed 's/^/  /' || true
      verdict=$(grep '^GATE CHECK ' "$log" || true)
      echo "gate_check: $name $reference fails, exit $status: ${verdict:-no verdict line}"
    fi
  done
done
[ "$ran" -gt 0 ] || fail "no case run"

# ----------------------------------------------------------------------------
# Summary by gate
# ----------------------------------------------------------------------------

# A gate that never closed was not checked, nor a hold gate never closed in
# the ungated copy
cat "$out"/*.hold.log | python3 -c '
import re, sys
totals = {}
for line in sys.stdin:
    match = re.match(r"GATE (\S+) (idle|hold) (?:open|real) (\d+) flops, closed (\d+) of (\d+) edges, "
                     r"(\d+) registers hold-checked at (\d+) edges, hold fails (\d+), miter fails (\d+)$", line)
    if match:
        row = totals.setdefault(match.group(1), [match.group(2), int(match.group(3)), 0, 0, int(match.group(6)), 0, 0, 0])
        for column, group in ((2, 4), (3, 5), (5, 7), (6, 8), (7, 9)):
            row[column] += int(match.group(group))
unchecked = 0
for gate, (role, flops, closed, edges, registers, held, hold, miter) in sorted(totals.items()):
    print("%-40s %s %5d flops  closed %6d of %6d edges  %3d registers hold-checked at %6d edges  hold fails %d  miter fails %d"
          % (gate, role, flops, closed, edges, registers, held, hold, miter))
    unchecked += closed == 0 or (registers > 0 and held == 0)
if not totals:
    sys.exit("gate_check: no gate lines in the case logs")
if unchecked:
    sys.exit("gate_check: %d gates never closed in any case" % unchecked)
' > "$out/summary.txt" 2>&1 || { cat "$out/summary.txt"; fail "gate summary"; }
cat "$out/summary.txt"

if [ "$failed" -ne 0 ]; then
  fail "$failed of $ran runs"
fi
echo "gate_check: PASS, $ran runs, $(wc -l < "$out/summary.txt") gates"
