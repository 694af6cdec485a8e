# ============================================================================
# tt_power.tcl  TT power of one stage's database, in a session of its own
# ============================================================================

# The flow's sessions hold SS and FF only, so the TT estimate is taken here,
# on the stage's database and its extracted parasitics, with the default
# activity that the timer propagates from the inputs and clocks.

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set flow_out $::env(FLOW_OUT)
set stage    $::env(TT_POWER_STAGE)

set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Liberty at TT
# ----------------------------------------------------------------------------

foreach vt {LVT SLVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

read_db $flow_out/$stage.odb
set clock_tree_built 1
read_sdc constraints/flow.sdc
read_spef $flow_out/$stage.spef

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Every Liberty cell of the design must be known at TT, or its power would
# be left out of the sum without a word
set unknown 0
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] eq ""} {
    incr unknown
  }
}
if {$unknown} {
  error "tt_power: $unknown instances of $stage have no TT Liberty cell"
}

set report $flow_out/${stage}_tt_power.rpt
report_power -digits 4 > $report
report_power -digits 4
puts "tt_power: TT estimate of $stage in $report"
