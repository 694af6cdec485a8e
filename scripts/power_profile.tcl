# ============================================================================
# power_profile.tcl  TT power of a database from simulated net activity
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
set results   $::env(POWER_RESULTS)
set database  $::env(POWER_DB)
set spef      $::env(POWER_SPEF)

set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

proc fail {message} {
  puts "power_profile: FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Liberty at TT, every threshold voltage, and the SRAM
# ----------------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

read_db $database

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The functional SDC gives the clocks and the port drivers and loads. Clocks
# are propagated at every stage, because an ideal clock pin takes its
# activity from the SDC period and would hide the gated clocks.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The flow's fitted wire RC for estimates at placement
source $platform/setRC.tcl
set_wire_rc -signal -resistance 3.2281e-02 -capacitance 2.0737e-01
set_wire_rc -clock  -resistance 2.9798e-02 -capacitance 1.3512e-01

set stage [file rootname [file tail $database]]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, [file tail $spef]"
} elseif {[string match {5_1*} $stage]} {
  if {![grt::have_routes]} {
    fail "$stage holds no global routes to estimate from"
  }
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} elseif {[string match {[1-4]_*} $stage]} {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  fail "$stage is routed, so its extracted SPEF must be given"
}
puts "power_profile: parasitics $parasitics"

# ----------------------------------------------------------------------------
# Net activity from the simulation
# ----------------------------------------------------------------------------

set activity [open $::env(POWER_ACTIVITY) r]
if {[gets $activity header] < 0 || [scan $header "duration_ps %d" duration_ps] != 1 || $duration_ps <= 0} {
  fail "no duration line in $::env(POWER_ACTIVITY)"
}
set seconds [expr {$duration_ps * 1e-12}]
set toggles [dict create]
set line_number 1
while {[gets $activity line] >= 0} {
  incr line_number
  if {[llength $line] != 3 || ![string is integer [lindex $line 1]] || ![string is integer [lindex $line 2]]} {
    fail "unparsed line $line_number of $::env(POWER_ACTIVITY): $line"
  }
  dict set toggles [lindex $line 0] [lrange $line 1 2]
}
close $activity

proc annotate {pin name} {
  global toggles seconds duration_ps
  if {![dict exists $toggles $name]} {
    return 0
  }
  lassign [dict get $toggles $name] count high_ps
  sta::set_power_pin_activity $pin [expr {$count / $seconds}] [expr {double($high_ps) / $duration_ps}]
  return 1
}

# Names are compared without escapes, as the simulation writes them
set missing_nets {}
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![annotate $pin $name]} {
      lappend missing_nets $name
      break
    }
  }
}
foreach port [get_ports *] {
  annotate [sta::get_port_pin $port] [string map {\\ {}} [get_full_name $port]]
}
puts "power_profile: [llength $missing_nets] nets without simulated activity: [lrange $missing_nets 0 9]"

# ----------------------------------------------------------------------------
# Annotation count
# ----------------------------------------------------------------------------

# A pin counts as annotated when its activity is the simulated one of its
# net, within 1%, or a constant. OpenSTA keeps the SDC clock's rate on an
# ungated clock pin and derives a clock gate's output from its enable, both
# whatever is set on them, so the rate that it uses is compared, not the
# origin that it reports. Propagation or a default never counts.
set pin_count 0
set clock_pins 0
set unannotated {}
set checked {}
foreach pin [get_pins *] {
  set net [get_nets -quiet -of_objects $pin]
  lappend checked $pin [expr {$net in {"" NULL} ? "" : [string map {\\ {}} [get_full_name $net]]}]
}
foreach port [get_ports *] {
  lappend checked [sta::get_port_pin $port] [string map {\\ {}} [get_full_name $port]]
}
foreach {pin name} $checked {
  incr pin_count
  lassign [get_property $pin activity] density duty origin
  if {$origin eq "constant"} {
    continue
  }
  if {$origin in {user clock} && [dict exists $toggles $name]} {
    set simulated [expr {[lindex [dict get $toggles $name] 0] / $seconds}]
    if {abs($simulated - $density) <= 0.01 * $simulated + 1.0} {
      if {$origin eq "clock"} {
        incr clock_pins
      }
      continue
    }
    set origin [format "%s at %.4g/s, simulated %.4g/s" $origin $density $simulated]
  }
  lappend unannotated "[get_full_name $pin] $origin"
}
puts "power_profile: $clock_pins clock pins at the SDC rate, which the simulation confirms"
report_activity_annotation
set share [expr {100.0 * [llength $unannotated] / $pin_count}]
puts [format "power_profile: %d of %d pins unannotated (%.2f%%)" [llength $unannotated] $pin_count $share]
set out [open $results/unannotated.txt w]
puts $out [join $unannotated "\n"]
close $out
foreach entry [lrange $unannotated 0 9] {
  puts "power_profile: unannotated $entry"
}
if {$share > 5.0} {
  fail [format "%.2f%% of the pins have no simulated activity, above 5%%" $share]
}

# Taps have no Liberty cell, for which the query gives NULL
proc liberty_cell {inst} {
  set cell [get_lib_cells -quiet -of_objects $inst]
  return [expr {$cell eq "NULL" ? "" : $cell}]
}

# ----------------------------------------------------------------------------
# Clock network from each root
# ----------------------------------------------------------------------------

# Buffers and inverters take the level after their driver's, and a clock
# gate passes its level on through GCLK. Every other load is a clock sink.
set clock_levels [dict create]
set clock_sinks  [dict create]
set clock_loads  {}
foreach root {clk ring_clk} {
  set front [list [list [get_nets $root] 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry net level
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend clock_loads $pin
        set inst   [get_cells -of_objects $pin]
        set name   [get_full_name $inst]
        set master [liberty_cell $inst]
        set gate   [expr {$master ne "" && [string match ICG* [get_name $master]]}]
        if {$master ne "" && ([$master is_buffer] || [$master is_inverter] || ($gate && [get_property $pin lib_pin_name] eq "CLK"))} {
          if {[dict exists $clock_levels $name]} {
            continue
          }
          dict set clock_levels $name [list $root [expr {$level + 1}] [expr {$gate ? "gate" : "buffer"}]]
          foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            set output_net [get_nets -quiet -of_objects $output]
            if {$output_net ni {"" NULL}} {
              lappend next [list $output_net [expr {$level + 1}]]
            }
          }
        } else {
          dict set clock_sinks $name $root
        }
      }
    }
    set front $next
  }
}
puts "power_profile: [dict size $clock_levels] clock buffers and gates, [dict size $clock_sinks] clock sinks"

# Before the clock tree one port driver reaches every clock pin, and its
# slew of nanoseconds would multiply the registers' clock power. Every clock
# load then takes the mean sink slew of release 1.1's tree at 4_1_cts
# (14.7 ps at TT), and the tree's own power is missing from the total.
set clock_tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0 ? "built" : "none"}]
if {$clock_tree eq "none"} {
  set tree_slew_ps 15
  set_assigned_transition $tree_slew_ps $clock_loads
  set clock_tree "none, clock pins at $tree_slew_ps ps"
}
puts "power_profile: clock tree $clock_tree"

# ----------------------------------------------------------------------------
# Power by instance
# ----------------------------------------------------------------------------

report_power

set scene [sta::cmd_scene]
set out [open $results/design.tsv w]
puts $out "stage\t$stage"
puts $out "parasitics\t$parasitics"
puts $out "clock_tree\t$clock_tree"
puts $out "duration_ps\t$duration_ps"
puts $out "pins\t$pin_count"
puts $out "unannotated_pins\t[llength $unannotated]"
close $out

set sequential {}
set out [open $results/instances.tsv w]
puts $out "instance\tmaster\tclass\troot\tlevel\tinternal_w\tswitching_w\tleakage_w"
foreach inst [get_cells *] {
  set master [liberty_cell $inst]
  if {$master eq ""} {
    continue
  }
  set name        [get_full_name $inst]
  set master_name [get_name $master]
  set root  ""
  set level ""
  if {[dict exists $clock_levels $name]} {
    lassign [dict get $clock_levels $name] root level kind
    set class [expr {$kind eq "gate" ? "clock_gate" : "clock_buffer"}]
  } elseif {[string match fakeram* $master_name]} {
    set class macro
  } elseif {[dict exists $clock_sinks $name]} {
    set class sequential
    lappend sequential $inst
  } else {
    set class combinational
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts $out [join [list $name $master_name $class $root $level $internal $switching $leakage] "\t"]
}
close $out

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------

# Every pin of a register except its clock is set still, at its simulated
# duty, so that its internal power is the part due to the clock pin alone.
# The duties are read before the first change, because each read after a
# change propagates the whole design's activity again.
set still {}
foreach inst $sequential {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend still $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $still {
  sta::set_power_pin_activity $pin 0.0 $duty
}
set out [open $results/register_clock.tsv w]
puts $out "instance\tinternal_w"
foreach inst $sequential {
  puts $out "[get_full_name $inst]\t[lindex [sta::instance_power $inst $scene] 0]"
}
close $out

puts "power_profile: done"
