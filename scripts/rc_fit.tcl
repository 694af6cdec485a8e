# ============================================================================
# rc_fit.tcl  Placement wire RC fitted to extracted parasitics
# ============================================================================

# Reads a routed stage and its SPEF from FLOW_OUT (RC_FIT_STAGE, 5_2_route
# by default) and prints the set_wire_rc values of the design settings.

source flow/backend_setup.tcl
set stage [expr {[info exists ::env(RC_FIT_STAGE)] ? $::env(RC_FIT_STAGE) : "5_2_route"}]
set spef  $flow_out/$stage.spef
if {![file exists $spef]} {
  error "rc_fit: $spef not found"
}
read_stage $stage

set scene [sta::find_scene ss]

# ----------------------------------------------------------------------------
# Estimate under the kit's wire RC
# ----------------------------------------------------------------------------

# The design settings carry the fit, so the kit's values and run 06's
# clock on M5 are set again here
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_corners "kit wire RC"

# ----------------------------------------------------------------------------
# Steiner length and class of every net
# ----------------------------------------------------------------------------

# With 1 kohm and 1 fF per um, a net's estimated wire capacitance in fF is
# its Steiner length in um. A second estimate with the clock value doubled
# marks the nets that the estimator itself treats as clock nets.
proc wire_caps {} {
  set caps [dict create]
  foreach net [get_nets *] {
    if {[$net is_power] || [$net is_ground]} {
      continue
    }
    dict set caps [get_full_name $net] [expr {[$net wire_capacitance $::scene max] * 1e15}]
  }
  return $caps
}

set_wire_rc -signal -resistance 1 -capacitance 1
set_wire_rc -clock  -resistance 1 -capacitance 1
estimate_parasitics -placement
set lengths [wire_caps]

set_wire_rc -clock -resistance 1 -capacitance 2
estimate_parasitics -placement
set doubled [wire_caps]

# ----------------------------------------------------------------------------
# Extracted capacitance and resistance
# ----------------------------------------------------------------------------

read_spef -corner ss $spef
read_spef -corner ff $spef
report_corners "extracted"
set extracted [wire_caps]

# Total resistance of each net is the sum of its SPEF resistors, in ohm
set resistances [dict create]
set names [dict create]
set channel [open $spef]
set section header
set net ""
while {[gets $channel line] >= 0} {
  switch -glob -- $line {
    {\*NAME_MAP}  { set section names; continue }
    {\*D_NET *}   {
      set section net
      set key [lindex $line 1]
      set net [string map {\\ ""} [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]]
      dict set resistances $net 0.0
      continue
    }
    {\*RES}       { set section res; continue }
    {\*CAP}       -
    {\*CONN}      { set section net; continue }
    {\*END}       { set section body; continue }
  }
  if {$section eq "names" && [regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
    dict set names $key $name
  } elseif {$section eq "res" && [llength $line] == 4} {
    dict set resistances $net [expr {[dict get $resistances $net] + [lindex $line 3]}]
  }
}
close $channel

# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

# Capacitance is the ratio of sums over the nets of each class, so that
# long nets weigh most. Nets shorter than min_length have a Steiner length
# of about zero and are counted apart.
set min_length 1.0
foreach class {signal clock} {
  foreach sum {nets length cap res short short_cap missing} {
    set total($class,$sum) 0.0
  }
}
dict for {name length} $lengths {
  set class [expr {[dict get $doubled $name] > 1.5 * $length + 1e-6 ? "clock" : "signal"}]
  set key [string map {\\ ""} $name]
  if {![dict exists $resistances $key]} {
    set total($class,missing) [expr {$total($class,missing) + 1}]
    continue
  }
  set cap [dict get $extracted $name]
  if {$length < $min_length} {
    set total($class,short)     [expr {$total($class,short) + 1}]
    set total($class,short_cap) [expr {$total($class,short_cap) + $cap}]
    continue
  }
  set total($class,nets)   [expr {$total($class,nets) + 1}]
  set total($class,length) [expr {$total($class,length) + $length}]
  set total($class,cap)    [expr {$total($class,cap) + $cap}]
  set total($class,res)    [expr {$total($class,res) + [dict get $resistances $key]}]
}

foreach class {signal clock} {
  if {$total($class,nets) == 0 || $total($class,missing) > 0.01 * $total($class,nets)} {
    error "rc_fit: $class nets: $total($class,nets) fitted, $total($class,missing) without SPEF resistance"
  }
  set capacitance($class) [expr {$total($class,cap) / $total($class,length)}]
  set resistance($class)  [expr {$total($class,res) / $total($class,length) / 1000.0}]
  puts [format "rc_fit: %-6s %6d nets, %9.0f um Steiner, %9.1f fF, %10.0f ohm, %5d short nets with %7.1f fF, %d not in the SPEF" \
    $class [expr {int($total($class,nets))}] $total($class,length) $total($class,cap) $total($class,res) \
    [expr {int($total($class,short))}] $total($class,short_cap) [expr {int($total($class,missing))}]]
  puts [format "rc_fit: %-6s sums give %.4e kohm/um and %.4e fF/um" $class $resistance($class) $capacitance($class)]
}

# ----------------------------------------------------------------------------
# Signal RC from the worst endpoints
# ----------------------------------------------------------------------------

# Per-net sums miss the delay. The summed resistance of a routed net counts
# every branch and detour, while a load sees only the path from its driver
# (-107 ps against -39 ps extracted on run 06), and the long broadcast nets
# that set the worst paths carry about half again the capacitance of their
# Steiner length. The signal values are therefore searched, starting from
# the kit's resistance and the summed capacitance, for the least RMS
# difference between estimated and extracted setup slack over the worst
# extracted endpoints.
set endpoint_count 300
set candidates [dict create]
foreach end [find_timing_paths -path_delay max -scenes ss -group_path_count [expr {4 * $endpoint_count}] -endpoint_path_count 1] {
  dict set candidates [get_property $end endpoint] 1
}
set ranked {}
foreach pin [dict keys $candidates] {
  lappend ranked [list $pin [get_property $pin slack_max]]
}
set ranked [lrange [lsort -real -index 1 $ranked] 0 [expr {$endpoint_count - 1}]]
if {[llength $ranked] < $endpoint_count} {
  error "rc_fit: [llength $ranked] setup endpoints found, $endpoint_count wanted"
}
set pins             [lmap row $ranked {lindex $row 0}]
set extracted_slacks [lmap row $ranked {lindex $row 1}]

proc slack_gap {signal_resistance signal_capacitance} {
  set_wire_rc -signal -resistance $signal_resistance -capacitance $signal_capacitance
  estimate_parasitics -placement
  set sum 0.0
  set squares 0.0
  foreach pin $::pins slack $::extracted_slacks {
    set gap [expr {[get_property $pin slack_max] - $slack}]
    set sum     [expr {$sum + $gap}]
    set squares [expr {$squares + $gap * $gap}]
  }
  set count [llength $::pins]
  set mean [expr {$sum / $count}]
  set rms  [expr {sqrt($squares / $count)}]
  puts [format "rc_fit: signal %.4e kohm/um %.4e fF/um, gap mean %+6.2f rms %6.2f ps over %d endpoints" \
    $signal_resistance $signal_capacitance $mean $rms $count]
  return $rms
}

set_wire_rc -clock -resistance $resistance(clock) -capacitance $capacitance(clock)
set best_resistance  3.23151e-02
set best_capacitance $capacitance(signal)
set best [slack_gap $best_resistance $best_capacitance]
set step 0.08
while {$step > 0.005} {
  set moved 0
  foreach {resistance_scale capacitance_scale} [list [expr {1 + $step}] 1 [expr {1 - $step}] 1 1 [expr {1 + $step}] 1 [expr {1 - $step}]] {
    set trial_resistance  [expr {$best_resistance * $resistance_scale}]
    set trial_capacitance [expr {$best_capacitance * $capacitance_scale}]
    set rms [slack_gap $trial_resistance $trial_capacitance]
    if {$rms < $best} {
      set best $rms
      set best_resistance  $trial_resistance
      set best_capacitance $trial_capacitance
      set moved 1
      break
    }
  }
  if {!$moved} {
    set step [expr {$step / 2}]
  }
}
set resistance(signal)  $best_resistance
set capacitance(signal) $best_capacitance

foreach class {signal clock} {
  puts [format "rc_fit: set_wire_rc -%-6s -resistance %.4e -capacitance %.4e" \
    $class $resistance($class) $capacitance($class)]
}

# ----------------------------------------------------------------------------
# Estimate under the fitted wire RC
# ----------------------------------------------------------------------------

set_wire_rc -signal -resistance $resistance(signal) -capacitance $capacitance(signal)
set_wire_rc -clock  -resistance $resistance(clock)  -capacitance $capacitance(clock)
estimate_parasitics -placement
report_corners "fitted wire RC"

set worst {}
foreach pin $pins slack $extracted_slacks {
  lappend worst [list [get_full_name $pin] [expr {[get_property $pin slack_max]}] $slack]
}
puts "rc_fit: worst extracted endpoints, slack fitted and extracted (ps)"
foreach row [lrange $worst 0 9] {
  puts [format "rc_fit: %-60s %7.1f %7.1f" {*}$row]
}
