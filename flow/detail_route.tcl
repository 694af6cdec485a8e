# ============================================================================
# detail_route.tcl  Detailed routing on M2 to M7 along the global guides
# ============================================================================

source flow/backend_setup.tcl
read_stage 5_1_global_route

# The layers M2 to M7 come from set_routing_layers in the design settings
detailed_route \
  -output_drc $flow_out/5_2_route_drc.rpt \
  -drc_report_iter_step 8 \
  -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set antenna_nets [check_antennas -report_file $flow_out/5_2_antenna.rpt]
set violations [detailed_route_num_drvs]
puts "detail_route: $violations DRC violations, $antenna_nets antenna nets"

write_stage 5_2_route
