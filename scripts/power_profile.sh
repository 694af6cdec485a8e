#!/usr/bin/env bash
# ============================================================================
# power_profile.sh  Power of one bench case on a stage database
# ============================================================================
# Usage: scripts/power_profile.sh DB CASE [SPEF]

set -euo pipefail

fail() {
  echo "power_profile: FAIL: $*" >&2
  exit 1
}

[ $# -ge 2 ] && [ $# -le 3 ] || fail "usage: scripts/power_profile.sh DB CASE [SPEF]"
database=$1
case_name=$2
spef=${3:-}

: "${PLATFORM_DIR:?PLATFORM_DIR is not set}"
: "${POWER_OUT:?POWER_OUT is not set}"
THREADS=${THREADS:-3}
PYTHON=${PYTHON:-python3}
lib_dir=$PLATFORM_DIR/lib/NLDM

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

[ -f design.json ] || fail "run from the repository root"
[ -f "$database" ] || fail "no database $database"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no parasitics file $spef"
for file in length.hex stim_core.hex expect_core.hex stim_ring.hex expect_ring.hex; do
  [ -f "tests/cases/$case_name/$file" ] || fail "no case file tests/cases/$case_name/$file"
done
for tool in openroad yosys verilator "$PYTHON"; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

liberty=()
for vt in LVT RVT SLVT; do
  liberty+=("$lib_dir"/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_TT_nldm_211120.lib.gz)
  liberty+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz")
  liberty+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
for file in "${liberty[@]}" "$lib_dir/fakeram_256x64.lib"; do
  [ -f "$file" ] || fail "no Liberty file $file"
done

results=$POWER_OUT/$(basename "$case_name")
mkdir -p "$POWER_OUT/sim" "$POWER_OUT/lib" "$results"
rm -f "$results"/*
netlist=$POWER_OUT/sim/netlist.v

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

POWER_DB=$database POWER_NETLIST=$netlist \
  openroad -no_init -no_splash -exit scripts/power_profile_netlist.tcl \
  > "$POWER_OUT/netlist.log" 2>&1 || { tail -20 "$POWER_OUT/netlist.log"; fail "netlist not written"; }
[ -s "$netlist" ] || fail "empty netlist $netlist"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Yosys models every cell from its Liberty function but leaves out the clock
# gates, whose state table it can't read, so they are modelled below.
# Tracing stops inside the cells, because their pins are the netlist's nets.
models=$POWER_OUT/sim/cells.v
reads=""
for file in "${liberty[@]}"; do
  name=$(basename "$file" .gz)
  if [[ $file == *.gz ]]; then
    gzip -dc "$file" > "$POWER_OUT/lib/$name"
  else
    cp "$file" "$POWER_OUT/lib/$name"
  fi
  reads+="read_liberty -ignore_miss_func $POWER_OUT/lib/$name; "
done
yosys -q -p "${reads} write_verilog -noattr $POWER_OUT/sim/liberty_cells.v" \
  > "$POWER_OUT/cells.log" 2>&1 || { tail -20 "$POWER_OUT/cells.log"; fail "cell models not written"; }

{
  echo "/* verilator tracing_off */"
  cat "$POWER_OUT/sim/liberty_cells.v"

  # Latch open while CLK is low, as latch_posedge_precontrol
  for gate in $(grep -oE '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$netlist" | sort -u); do
    cat <<GATE
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
GATE
  done
} > "$models"

# ----------------------------------------------------------------------------
# Gate-level simulation
# ----------------------------------------------------------------------------

# The build takes minutes, so it is kept while the netlist, models and
# bench stay the same
bench=(tb/models/fakeram_256x64.sv tb/hrpd_tb.sv scripts/power_profile_tb.sv)
digest=$(cat "$models" "$netlist" "${bench[@]}" | sha256sum | cut -d' ' -f1)
binary=$POWER_OUT/sim/obj/Vpower_profile_tb
if [ ! -x "$binary" ] || [ "$(cat "$POWER_OUT/sim/digest" 2>/dev/null)" != "$digest" ]; then
  rm -rf "$POWER_OUT/sim/obj" "$POWER_OUT/sim/digest"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --trace-saif --trace-underscore --top-module power_profile_tb \
    --Mdir "$POWER_OUT/sim/obj" -j "$THREADS" --build-jobs "$THREADS" \
    "$models" "$netlist" "${bench[@]}" \
    > "$POWER_OUT/build.log" 2>&1 || { tail -20 "$POWER_OUT/build.log"; fail "simulation build failed"; }
  echo "$digest" > "$POWER_OUT/sim/digest"
fi

# Scan inputs, scan_en and test_mode are driven low by the bench itself
saif=$results/activity.saif
rm -f "$saif"
status=0
"$binary" +test="$case_name" +saif="$saif" > "$results/sim.log" 2>&1 || status=$?
bench_end=$(grep -E '^BENCH (PASS|FAIL)' "$results/sim.log" | tail -1 || true)
if [ $status -ne 0 ] || [ "$bench_end" != "BENCH PASS" ] \
   || grep -q 'BENCH FAIL' "$results/sim.log"; then
  tail -20 "$results/sim.log"
  fail "gate-level run of $case_name did not pass (exit $status)"
fi
echo "power_profile: $case_name: BENCH PASS on $(basename "$database")"
[ -s "$saif" ] || fail "no activity written to $saif"

activity=$results/activity.txt
"$PYTHON" scripts/power_profile.py activity "$saif" "$activity" || fail "activity not read from $saif"

# ----------------------------------------------------------------------------
# Power at TT
# ----------------------------------------------------------------------------

POWER_DB=$database POWER_SPEF=$spef POWER_ACTIVITY=$activity POWER_RESULTS=$results \
  openroad -no_init -no_splash -exit -threads "$THREADS" scripts/power_profile.tcl \
  > "$results/power.log" 2>&1 || { tail -20 "$results/power.log"; fail "power analysis failed"; }
grep -q '^power_profile: done' "$results/power.log" || fail "power analysis ended early"

"$PYTHON" scripts/power_profile.py tables "$results" "$case_name" "$database" \
  || fail "tables not written"
cat "$results/summary.txt"
