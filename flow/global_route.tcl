# ============================================================================
# global_route.tcl  Global routing on M2 to M7 and repair on it
# ============================================================================

source flow/backend_setup.tcl
read_stage 4_1_cts 1 0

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
read_sdc constraints/flow.sdc
estimate_parasitics -global_routing
report_corners "global route before repair"

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

# The resizer routes each net that it changes again by itself while the
# parasitics come from global routes. A global_route -start_incremental of
# the script's own around the repair opened a second session over the same
# routes, and the router stopped on an edge usage of 65535 (GRT-0229, run
# 04's database). Only legalization, which the resizer does not follow,
# runs inside an incremental session.
#
# The margins come from run 10's gap between these routes and the
# extraction of its detailed route (scripts/route_gap.tcl, 300 worst
# endpoints). Setup reads at most 5.6 ps better than extracted on 95% of
# them, hold at most 7.3 ps. Every extracted slew violation read below the
# limit here (81% at least, 92% median) and was left alone, so slew is
# repaired to 80% of the limit.
set setup_margin 5
set hold_margin  9
set slew_margin  20

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 90 -max_iterations 1000
repair_timing -hold  -hold_margin  $hold_margin -max_buffer_percent 40 -max_utilization 90

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_out/5_1_congestion_repair.rpt

estimate_parasitics -global_routing
report_corners "global route after hold repair"

# ----------------------------------------------------------------------------
# Setup after the hold buffers
# ----------------------------------------------------------------------------

# The hold buffers, legalization and the incremental route move delay onto
# paths that the setup repair had closed. In run 12 the stage ended at
# -35.5 ps after a setup repair that had read +5.0 ps. Setup is repaired
# again on these routes, with the same margin.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 90 -max_iterations 1000

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_out/5_1_congestion_setup.rpt

estimate_parasitics -global_routing
report_corners "global route after setup repair"

# ----------------------------------------------------------------------------
# Final hold check
# ----------------------------------------------------------------------------

# The setup repair speeds paths up. Hold is repaired once more only where
# it now fails outright, because every buffer added here costs setup.
set hold_slack [tcl::mathfunc::min {*}[lmap corner {ss ff} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]
}]]
puts [format "global_route: hold %.1f ps after the setup repair" $hold_slack]
if {$hold_slack < 0} {
  repair_timing -hold -hold_margin 0 -max_buffer_percent 40 -max_utilization 90
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $flow_out/5_1_congestion_hold.rpt
}

check_placement -verbose
estimate_parasitics -global_routing
report_corners "global route after repair"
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
