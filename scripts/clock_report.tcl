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
set corners  {ss ff}
set failures {}

# Port registers must arrive within 30 ps of their clock's mean, and the
# specification's stage budget allows 40 ps of skew between registers
set port_limit_ps 30.0
set skew_limit_ps 40.0

# ============================================================================
# Arrivals
# ============================================================================

# Rising-edge arrival at a clock pin for each corner in ps, midway between
# the early and the late path
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
        continue
      }
      dict lappend times $clock,$corner [sta::time_sta_ui [$path arrival]]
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

# Flops and SRAM clock pins by clock. Clock gates are no sinks of the tree.
set sinks [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set cell [[$pin instance] cell]
  if {[string match ICG* [get_name $cell]]} {
    continue
  }
  set kind [expr {[string match fakeram* [get_name $cell]] ? "sram" : "flop"}]
  dict for {clock by_corner} [arrivals $pin] {
    dict for {corner time} $by_corner {
      dict set sinks $clock $corner [get_full_name $pin] [list $kind $time]
    }
  }
}
if {![dict size $sinks]} {
  lappend failures "no register has a propagated clock: the tree is missing"
}

# ============================================================================
# Insertion delay and skew
# ============================================================================

puts [format "clock_report: %s, %s parasitics" $stage $parasitics]
puts [format "%-9s %-6s %6s %9s %9s %9s %9s %9s" clock corner flops min_ps mean_ps max_ps skew_ps sram_ps]
set means [dict create]
dict for {clock by_corner} $sinks {
  dict for {corner pins} $by_corner {
    set flops {}
    set srams {}
    dict for {name entry} $pins {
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
    set sram_range [expr {[llength $srams] ? [format "%.1f-%.1f" [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]] : "-"}]
    puts [format "%-9s %-6s %6d %9.1f %9.1f %9.1f %9.1f %9s" $clock $corner [llength $flops] $low $mean $high [expr {$high - $low}] $sram_range]
  }
}

# Skew between launch and capture registers of timed paths
foreach corner $corners {
  foreach check {setup hold} {
    set text [sta::capture_stdout? ]
  }
}
