# ============================================================================
# global_route.tcl  Global routing on M2 to M7
# ============================================================================

source flow/backend_setup.tcl
read_stage 4_1_cts

# ----------------------------------------------------------------------------
# Layer capacity
# ----------------------------------------------------------------------------

# M2 and M3 lose the most tracks to pin access and to the M1 and M2 rails'
# vias, so they keep more headroom than the upper layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

pin_access
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $flow_out/5_1_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_corners "global route"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Timing is repaired on the extracted routes by the ECO stage instead of
# here. The incremental router stopped within repair_timing on these routes
# with a negative edge usage (GRT-0229, usage 65535 against a limit of 3400).
report_design_area

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The technology LEF of ASAP7 carries no antenna rules and the kit has no
# diode cell, so the check is run and any finding stops the flow
set antenna_nets [check_antennas -report_file $flow_out/5_1_antenna.rpt]
if {$antenna_nets} {
  error "global_route: $antenna_nets nets break the antenna rules"
}

write_stage 5_1_global_route

set report $flow_out/5_1_timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -scenes ss -group_path_count 10 -digits 1 >> $report
