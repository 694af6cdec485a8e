# ============================================================================
# detail_place.tcl  Legal placement and the placed timing report at SS
# ============================================================================

source flow/setup.tcl
read_stage 3_4_repair

detailed_placement
optimize_mirroring
check_placement -verbose
write_stage 3_5_place

# ----------------------------------------------------------------------------
# Timing at SS with the flow constraints and their derates
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $flow_out/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area >> $report
report_wns -digits 1
report_tns -digits 1
report_design_area
