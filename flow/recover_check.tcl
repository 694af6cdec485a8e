# ============================================================================
# recover_check.tcl  Recovered database against its margins, fresh session
# ============================================================================

source flow/backend_setup.tcl
set stage $::env(RECOVER_CHECK_STAGE)
read_stage $stage 1 0
read_spef -corner ss $flow_out/$stage.spef
read_spef -corner ff $flow_out/$stage.spef
read_sdc constraints/flow.sdc
read_spef -corner ss $flow_out/$stage.spef
read_spef -corner ff $flow_out/$stage.spef

# Margins, floors and the view's figures, as flow/recover.tcl wrote them
set in [open $flow_out/5_4_recover.limits r]
set limits [read $in]
close $in
dict with limits {}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

report_corners "recover check $stage"
set setup_ss [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold_ss  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]]
set hold_ff  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
set hold     [expr {min($hold_ss, $hold_ff)}]
set slew     [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]

set chosen {}
foreach clock {clk ring_clk} {
  set options [at_mean_arrival $clock]
  if {[dict exists $options -reference_pin]} {
    lappend chosen [get_full_name [dict get $options -reference_pin]]
  } else {
    lappend chosen none
  }
}

# Worst setup slack over the signal pins of every RVT cell
set slow {}
foreach inst [get_cells *] {
  if {![string match *_ASAP7_75t_R [get_property $inst ref_name]]} {
    continue
  }
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst < $setup_margin - $tolerance} {
    lappend slow [list [get_full_name $inst] $worst]
  }
}

set out [open $flow_out/$stage.figures w]
puts $out [list setup $setup_ss setup_ss $setup_ss hold $hold hold_ff $hold_ff \
  slew $slew capacitance $capacitance references $chosen]
close $out

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set failures {}
set setup_floor [expr {min($setup_before, $setup_margin)}]
set hold_floor  [expr {min($hold_before, $hold_margin)}]
if {$setup_ss < $setup_floor - $tolerance} {
  lappend failures [format "setup %.2f ps at SS below its floor of %.2f ps" $setup_ss $setup_floor]
}
if {$hold < $hold_floor - $tolerance} {
  lappend failures [format "hold %.2f ps below its floor of %.2f ps" $hold $hold_floor]
}
if {$slew + $capacitance > $electrical_before} {
  lappend failures "[expr {$slew + $capacitance}] slew and capacitance violations against $electrical_before"
}
if {$chosen ne $references} {
  lappend failures "the port constraints take $chosen as reference registers, not $references"
}
if {abs($setup_ss - $setup_view) > 0.5 || abs($hold - $hold_view) > 0.5} {
  lappend failures [format "setup %.2f ps and hold %.2f ps against %.2f and %.2f ps in the view" \
    $setup_ss $hold $setup_view $hold_view]
}
if {[llength $slow]} {
  lappend failures [format "%d RVT cells below the setup margin, the worst %s at %.2f ps" \
    [llength $slow] {*}[lindex [lsort -real -index 1 $slow] 0]]
}

foreach failure $failures {
  puts "recover_check: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts [format "recover_check: PASS %s: setup %.1f ps, hold %.1f ps, no RVT cell below %.1f ps, reference registers as before" \
  $stage $setup_ss $hold $setup_margin]
