# ============================================================================
# route_gap.tcl  Setup slack on global routes against extraction
# ============================================================================

# Reads the global-route stage (ROUTE_GAP_STAGE, 5_1_global_route) and the
# SPEF of the detailed route made from it without changes (ROUTE_GAP_SPEF,
# 5_2_route.spef), and prints how much better each of the worst extracted
# setup and hold endpoints reads on the global-route estimate.

source flow/backend_setup.tcl
set stage [expr {[info exists ::env(ROUTE_GAP_STAGE)] ? $::env(ROUTE_GAP_STAGE) : "5_1_global_route"}]
set spef  [expr {[info exists ::env(ROUTE_GAP_SPEF)] ? $::env(ROUTE_GAP_SPEF) : "$flow_out/5_2_route.spef"}]
if {![file exists $spef]} {
  error "route_gap: $spef not found"
}
read_stage $stage

# ----------------------------------------------------------------------------
# Global-route estimate
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
pin_access
global_route -congestion_iterations 100
estimate_parasitics -global_routing
report_corners "global-route estimate"

set estimated [dict create]
foreach pin [all_registers -data_pins] {
  dict set estimated $pin [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

read_spef -corner ss $spef
read_spef -corner ff $spef
report_corners "extracted"

# ----------------------------------------------------------------------------
# Gap
# ----------------------------------------------------------------------------

set endpoint_count 300
foreach check {setup hold} index {0 1} property {slack_max slack_min} {
  set ranked {}
  dict for {pin slacks} $estimated {
    lappend ranked [list $pin [get_property $pin $property] [lindex $slacks $index]]
  }
  set ranked [lrange [lsort -real -index 1 $ranked] 0 [expr {$endpoint_count - 1}]]
  if {[llength $ranked] < $endpoint_count} {
    error "route_gap: [llength $ranked] $check endpoints found, $endpoint_count wanted"
  }
  set gaps [lsort -real [lmap row $ranked {expr {[lindex $row 2] - [lindex $row 1]}}]]
  set sum 0.0
  foreach gap $gaps {
    set sum [expr {$sum + $gap}]
  }
  puts [format "route_gap: %s, %d worst extracted endpoints, global route minus extracted (ps): mean %+.1f, median %+.1f, 90%% %+.1f, max %+.1f, min %+.1f" \
    $check $endpoint_count [expr {$sum / $endpoint_count}] [lindex $gaps [expr {$endpoint_count / 2}]] \
    [lindex $gaps [expr {int(0.9 * $endpoint_count)}]] [lindex $gaps end] [lindex $gaps 0]]
  foreach row [lrange $ranked 0 4] {
    puts [format "route_gap: %s %-60s global route %7.1f extracted %7.1f" $check [get_full_name [lindex $row 0]] [lindex $row 2] [lindex $row 1]]
  }
}
