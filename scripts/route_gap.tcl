# ============================================================================
# route_gap.tcl  Setup slack on global routes against extraction
# ============================================================================

# Reads the global-route stage (ROUTE_GAP_STAGE, 5_1_global_route) and the
# SPEF of the detailed route made from it without changes (ROUTE_GAP_SPEF,
# 5_2_route.spef), and prints how much better each of the worst extracted
# setup and hold endpoints, and each extracted slew violation, reads on the
# global-route estimate.

source flow/backend_setup.tcl

proc capture_corners {} {
  return [lmap corner {ss ff} {
    set scene [sta::find_scene $corner]
    format "%.1f %.1f" [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }]
}

# Pins over the slew limit at SS, from the checker's own report
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend pins [list $pin $limit $slew]
    }
  }
  set count [sta::max_slew_violation_count]
  if {[llength $pins] != $count} {
    error "route_gap: [llength $pins] slew violations read from the report, $count counted"
  }
  return $pins
}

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
set estimated_corners [capture_corners]
set estimated_slew_count [sta::max_slew_violation_count]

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
  puts [format "route_gap: %s, %d worst extracted endpoints, global route minus extracted (ps): mean %+.1f, median %+.1f, 90%% %+.1f, 95%% %+.1f, 99%% %+.1f, max %+.1f, min %+.1f" \
    $check $endpoint_count [expr {$sum / $endpoint_count}] [lindex $gaps [expr {$endpoint_count / 2}]] \
    [lindex $gaps [expr {int(0.9 * $endpoint_count)}]] [lindex $gaps [expr {int(0.95 * $endpoint_count)}]] \
    [lindex $gaps [expr {int(0.99 * $endpoint_count)}]] [lindex $gaps end] [lindex $gaps 0]]
  foreach row [lrange $ranked 0 4] {
    puts [format "route_gap: %s %-60s global route %7.1f extracted %7.1f" $check [get_full_name [lindex $row 0]] [lindex $row 2] [lindex $row 1]]
  }
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# The global-route estimate is made again over the extraction, and must give
# the same slacks as before, so that the slews of the extracted violations
# can be read on it
set extracted_slews [slew_violations]
estimate_parasitics -global_routing
if {[capture_corners] ne $estimated_corners} {
  error "route_gap: global-route estimate reads [capture_corners] after the extraction, $estimated_corners before"
}
set ratios {}
foreach row $extracted_slews {
  lassign $row pin limit slew
  set estimate [get_property [get_pins $pin] slew_max]
  lappend ratios [list $pin [expr {$estimate / $limit}] [expr {$slew / $limit}] $estimate $slew]
}
set ratios [lsort -real -index 1 $ratios]
set caught 0
foreach row $ratios {
  if {[lindex $row 1] > 1.0} {
    incr caught
  }
}
puts [format "route_gap: slew, %d violations on the global-route estimate, %d extracted, %d of them also over the limit on the estimate" \
  $estimated_slew_count [llength $extracted_slews] $caught]
if {[llength $ratios]} {
  set index [expr {int(0.1 * [llength $ratios])}]
  puts [format "route_gap: slew, global route over limit for the extracted violations: min %.3f, 10%% %.3f, median %.3f" \
    [lindex $ratios 0 1] [lindex $ratios $index 1] [lindex $ratios [expr {[llength $ratios] / 2}] 1]]
}
foreach row [lrange $ratios 0 9] {
  puts [format "route_gap: slew %-60s global route %6.1f extracted %6.1f ps" {*}[lreplace $row 1 2]]
}
