# ============================================================================
# clock_report.tcl  Clock skew, insertion delay and utilization of a layout
# ============================================================================

source flow/backend_setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
read_stage $stage
if {[file exists $flow_out/$stage.spef]} {
  read_spef $flow_out/$stage.spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

# Port registers must arrive within 5% of their clock's period or 30 ps of
# its mean, whichever is larger: ASAP7's limit in sign-off's clocks group
proc port_limit_ps {clock} {
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  return [expr {max(0.05 * $period, 30.0)}]
}

# ============================================================================
# Arrivals at the sinks
# ============================================================================

source flow/port_registers.tcl

# Flops and SRAM clock pins by clock and corner. Clock gates are no sinks.
sta::worst_slack_cmd max
set sinks [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_name [[$pin instance] cell]]
  if {[string match ICG* $cell]} {
    continue
  }
  set kind [expr {[string match fakeram* $cell] ? "sram" : "flop"}]
  dict for {clock by_corner} [arrivals $pin] {
    dict for {corner time} $by_corner {
      dict set sinks $clock $corner [get_full_name [$pin instance]] [list $kind $time]
    }
  }
}
if {![dict size $sinks]} {
  puts "clock_report: FAIL no register has a propagated clock in $stage"
  exit 1
}

# ----------------------------------------------------------------------------
# Insertion delay and spread
# ----------------------------------------------------------------------------

puts "clock_report: $stage with $parasitics parasitics, times in ps"
puts [format "%-9s %-6s %6s %8s %8s %8s %8s %15s" clock corner flops min mean max spread sram]
set means [dict create]
dict for {clock by_corner} $sinks {
  dict for {corner entries} $by_corner {
    set flops {}
    set srams {}
    dict for {name entry} $entries {
      lassign $entry kind time
      if {$kind eq "flop"} {
        lappend flops $time
      } else {
        lappend srams $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set low  [tcl::mathfunc::min {*}$flops]
    set high [tcl::mathfunc::max {*}$flops]
    dict set means $clock $corner $mean
    set sram_range "-"
    if {[llength $srams]} {
      set sram_range [format "%.1f to %.1f" [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
    }
    puts [format "%-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f %15s" \
      $clock $corner [llength $flops] $low $mean $high [expr {$high - $low}] $sram_range]
  }
}

# ----------------------------------------------------------------------------
# Skew on timed paths
# ----------------------------------------------------------------------------

# report_clock_skew takes the worst timed pair, clock gate enables included,
# and adds the uncertainty, which is taken off again here
puts ""
foreach corner {ss ff} {
  foreach check {setup hold} {
    sta::redirect_string_begin
    report_clock_skew -$check -scenes $corner -digits 1
    set text [sta::redirect_string_end]
    set clock ""
    foreach line [split $text "\n"] {
      regexp {^Clock (\S+)} $line -> clock
      regexp {^\s*(-?[0-9.]+) source latency (\S+)} $line -> source from
      regexp {^\s*(-?[0-9.]+) target latency (\S+)} $line -> target to
      if {[regexp {^\s*(-?[0-9.]+) CRPR} $line -> crpr]} {
        puts [format "%-9s %-6s %-5s skew %6.1f ps from %s to %s" \
          $clock $corner $check [expr {$source + $target + $crpr}] $from $to]
      }
    }
  }
}

# ============================================================================
# Port registers
# ============================================================================

set port_registers [port_registers $block]

puts ""
puts [format "%-9s %-6s %9s %14s %14s" clock corner registers early_ps late_ps]
dict for {clock by_corner} $sinks {
  dict for {corner entries} $by_corner {
    set mean  [dict get $means $clock $corner]
    set early 0.0
    set late  0.0
    set count 0
    set worst ""
    dict for {register ports} $port_registers {
      if {![dict exists $entries $register]} {
        continue
      }
      set offset [expr {[lindex [dict get $entries $register] 1] - $mean}]
      set early [expr {min($early, $offset)}]
      set late  [expr {max($late, $offset)}]
      if {abs($offset) > [port_limit_ps $clock]} {
        lappend failures [format "%s at %s: %s (%s) %+.1f ps from the mean" \
          $clock $corner $register [lindex $ports 0] $offset]
      }
      incr count
    }
    puts [format "%-9s %-6s %9d %14.1f %14.1f" $clock $corner $count $early $late]
  }
}

# ============================================================================
# Utilization
# ============================================================================

# Logic and macros over the core, and with the taps, as the floorplan
# counted them, without fill
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set logic 0.0
set macros 0.0
set taps 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  switch -regexp -- [$master getName] {
    {^(FILLER|DECAP)} { }
    {^TAPCELL}        { set taps [expr {$taps + $area}] }
    default {
      if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
      } else {
        set logic [expr {$logic + $area}]
      }
    }
  }
}
puts ""
puts [format "utilization: core %.2f x %.2f um, logic %.1f um2, macros %.1f um2, taps %.1f um2" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {$logic / $dbu / $dbu}] [expr {$macros / $dbu / $dbu}] [expr {$taps / $dbu / $dbu}]]
puts [format "utilization: %.1f%% of logic and macros, %.1f%% with taps" \
  [expr {100.0 * ($logic + $macros) / $core_area}] [expr {100.0 * ($logic + $macros + $taps) / $core_area}]]

# ============================================================================
# Verdict
# ============================================================================

foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "clock_report: FAIL, [llength $failures] findings"
  exit 1
}
puts "clock_report: PASS"
