#!/usr/bin/env bash
# ============================================================================
# test_register_activity.sh  Activity script fails on each bad input
# ============================================================================
# Usage: ACTIVITY_OUT=DIR bash scripts/test_register_activity.sh

set -uo pipefail

out=${ACTIVITY_OUT:-build/activity}
script=scripts/register_activity.py
work=$out/test
failures=0

# expect_failure NAME MESSAGE ARGUMENTS...
expect_failure() {
  local name=$1 message=$2
  shift 2
  local log=$work/$name.log
  if python3 "$script" --out "$out" "$@" > "$log" 2>&1; then
    echo "test_register_activity: $name passed, a failure was expected"
    failures=$((failures + 1))
  elif grep -q "register_activity: FAIL: .*$message" "$log"; then
    echo "test_register_activity: $name fails as expected ($(grep -m1 'FAIL:' "$log" | cut -c1-100))"
  else
    echo "test_register_activity: $name failed without '$message', see $log"
    failures=$((failures + 1))
  fi
}

rm -rf "$work"
mkdir -p "$work/cases"

# ----------------------------------------------------------------------------
# Good input
# ----------------------------------------------------------------------------

if python3 "$script" idle --out "$out" > "$work/good.log" 2>&1 &&
   grep -q "register_activity: idle passed the bench" "$work/good.log"; then
  echo "test_register_activity: idle passes"
else
  echo "test_register_activity: idle does not pass, see $work/good.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

expect_failure missing_case "no case folder" no_such_case

expect_failure unknown_register "expected groups not in the design: u_forward.no_such_register" \
  idle --expect u_forward.no_such_register

# One checked code bit of the idle case flipped in a copy
cp -r tests/cases/idle "$work/cases/idle"
python3 - tests/cases/idle/expect_core.hex "$work/cases/idle/expect_core.hex" <<'EOF'
import sys
lines = open(sys.argv[1]).read().split()
checked = [index for index, line in enumerate(lines) if index >= 3000 and int(line, 16) >> 99]
lines[checked[0]] = "%025x" % (int(lines[checked[0]], 16) ^ 4)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOF
if cmp -s tests/cases/idle/expect_core.hex "$work/cases/idle/expect_core.hex"; then
  echo "test_register_activity: the corrupted case is unchanged"
  failures=$((failures + 1))
fi
expect_failure bench_mismatch "bench did not pass idle (BENCH FAIL: 1 mismatches" idle --cases "$work/cases"

if [ "$failures" -ne 0 ]; then
  echo "test_register_activity: $failures tests failed"
  exit 1
fi
echo "test_register_activity: every bad input fails"
