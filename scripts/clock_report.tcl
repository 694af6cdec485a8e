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

# Rising-edge arrival at a clock pin for each clock and corner in ps,
# midway between the early and the late path
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
        dict lappend times $clock,$corner [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  set found [dict create]
  dict for {key values} $times {
    lassign [split $key ,] clock corner
    dict set found $clock $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $found
}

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

# Registers found through the logic between a port and its first or last
# flops. Scan enable and test mode are constant in every sign-off mode, and
# the resets are bounded crossings, so they have no port registers.
proc is_register {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

proc registers_behind {net direction} {
  set found {}
  set seen [dict create]
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set wanted [expr {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        set inst [$iterm getInst]
        if {!$wanted || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[is_register $inst]} {
          lappend found [string map {\\ {}} [$inst getName]]
          continue
        }
        foreach other [$inst getITerms] {
          set onward [expr {$direction eq "input" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$onward && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|test_mode)$} $name] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
  foreach register [registers_behind [$bterm getNet] $direction] {
    dict lappend port_registers $register $name
  }
}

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
