# ============================================================================
# stage_slack.tcl  Worst setup slack of each forward stage at SS
# ============================================================================

# Before the clock tree the placement estimate and ideal clocks serve, and
# after it the propagated tree with the stage's extracted parasitics if any
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_5_place"}]
if {[string match {[1-3]_*} $stage]} {
  source flow/setup.tcl
  read_stage $stage
  estimate_parasitics -placement
} else {
  source flow/backend_setup.tcl
  read_stage $stage 1
  if {[file exists $flow_out/$stage.spef]} {
    read_spef $flow_out/$stage.spef
  } else {
    estimate_parasitics -placement
  }
}

# Every stage must keep its worst slack between zero and half the period, so
# that none is overloaded and none is a bare transport stage
set lowest_ps   0.0
set highest_ps  500.0

# ----------------------------------------------------------------------------
# Worst slack at each stage's register inputs
# ----------------------------------------------------------------------------

set worst [dict create]
set count [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {(?:^|\.)st([0-9][0-9])_} [$inst getName] -> stage]} {
    continue
  }
  if {[set data [$inst findITerm D]] eq "NULL"} {
    continue
  }
  set stage [scan $stage %d]
  set slack [get_property [get_pins [$inst getName]/D] slack_max]
  dict incr count $stage
  if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
    dict set worst $stage $slack
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set report [open $flow_out/stage_slack.rpt w]
set failed 0
foreach channel [list stdout $report] {
  puts $channel [format "%-6s %10s %12s  %s" stage registers "slack (ps)" verdict]
}
foreach stage [lsort -integer [dict keys $worst]] {
  set slack [dict get $worst $stage]
  if {$slack < $lowest_ps} {
    set verdict "over budget"
    incr failed
  } elseif {$slack > $highest_ps} {
    set verdict "under-filled"
    incr failed
  } else {
    set verdict "ok"
  }
  foreach channel [list stdout $report] {
    puts $channel [format "%-6d %10d %12.1f  %s" $stage [dict get $count $stage] $slack $verdict]
  }
}
close $report

if {![dict size $worst]} {
  puts "stage_slack: no st<NN>_ register found"
  exit 1
}
if {$failed} {
  puts "stage_slack: $failed stages outside $lowest_ps to $highest_ps ps"
  exit 1
}
puts "stage_slack: every stage within $lowest_ps to $highest_ps ps"
