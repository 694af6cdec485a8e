# ============================================================================
# detail_place.tcl  Legal placement, timing repair and the placed report
# ============================================================================

source flow/setup.tcl
read_stage 3_4_repair

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

# The regions have placed every band by global placement. They are removed
# here, because the legalizer falls back to packing a region's cells against
# its edges once one cell of it fails, which left diamond-shaped holes in
# every forward column and raised the wire length by 63%.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Legalization and setup repair
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1

# The control paths that miss by far hold the repair on one endpoint, so
# the pass is bounded and what is left goes to the later stages' repair
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 90 -max_iterations 1500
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
