# ============================================================================
# finish.tcl  Fill, final database, DEF, netlist, parasitics and reports
# ============================================================================

source flow/backend_setup.tcl
read_stage [expr {[info exists ::env(FINISH_STAGE)] ? $::env(FINISH_STAGE) : "5_3_eco"}]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers close every row. Decaps would be placed after routing and
# could break spacing to the wires already there. A gap beside an RVT cell
# takes only an RVT filler (DPL-0050 without one).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
write_stage 6_final

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

write_def $flow_out/6_final.def

# Taps and fillers have no logic and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $flow_out/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_out/6_final.spef
read_spef $flow_out/6_final.spef

# ============================================================================
# Reports
# ============================================================================

set report $flow_out/6_final.rpt
set channel [open $report w]
close $channel

report_corners "final"
foreach corner {ss ff} {
  foreach path {max min} {
    report_checks -path_delay $path -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  }
  report_clock_skew -scenes $corner -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_design_area

# Core utilization of logic and macros, without taps and fill
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set cells 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cells [expr {$cells + [$master getWidth] * double([$master getHeight])}]
  incr count
}
puts [format "finish: %d instances, %.1f um2 of cells and macros, %.1f%% of the %.2f x %.2f um core" \
  $count [expr {$cells / $dbu / $dbu}] [expr {100.0 * $cells / ([$core dx] * double([$core dy]))}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
