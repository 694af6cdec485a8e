# ============================================================================
# clock_tree.tcl  Clock tree cells, levels, load and TT power
# ============================================================================

# TT joins the flow's two corners for power only. backend_setup.tcl defines
# the corners itself, so its call is wrapped to add tt. Clock nets keep their
# clock's own activity, so every gated branch counts as running.
rename define_corners define_corners_flow
proc define_corners {args} {
  define_corners_flow {*}$args tt
}
source flow/backend_setup.tcl
rename define_corners {}
rename define_corners_flow define_corners

foreach vt {LVT SLVT RVT} {
  read_liberty -corner tt $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty -corner tt $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty -corner tt $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty -corner tt $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty -corner tt $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty -corner tt $lib_dir/fakeram_256x64.lib

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_1_cts"}]
read_stage $stage
estimate_parasitics -placement

set tt [sta::find_scene tt]
set failures {}

# ============================================================================
# Walk from each clock port
# ============================================================================

# Buffers and inverters are tree levels. A clock gate passes its clock on
# without adding a level, and is counted on its own. A buffer or inverter
# whose output is unconnected is a dummy load that the tree builder added to
# balance a branch.
proc load_pins {net} {
  return [get_pins -quiet -of_objects $net -filter "direction==input"]
}

proc output_net {inst} {
  return [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
}

set nets    {}
set cells   [dict create]
set sinks   [dict create]
set unknown {}
foreach clock {clk ring_clk} {
  set front [list [list [get_nets $clock] 0 0]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net level gated
      set fanout [llength [load_pins $net]]
      lappend nets [list $clock $level $net $fanout]
      foreach pin [load_pins $net] {
        set inst   [$pin instance]
        set master [get_property $inst ref_name]
        switch -regexp -- $master {
          {^(BUF|INV|CKINV|HB)} {
            set out [output_net $inst]
            if {$out in {"" NULL} || [llength [load_pins $out]] == 0} {
              dict lappend cells $clock [list dummy $master $inst [expr {$level + 1}]]
            } else {
              dict lappend cells $clock [list buffer $master $inst [expr {$level + 1}]]
              lappend next [list $out [expr {$level + 1}] $gated]
            }
          }
          {^ICG} {
            dict lappend cells $clock [list gate $master $inst $level]
            lappend next [list [output_net $inst] $level 1]
          }
          {^(SDF|DFF|fakeram)} {
            dict lappend sinks $clock [list $pin $master $level $gated]
          }
          default {
            lappend unknown "$clock: [get_full_name $pin] ($master)"
          }
        }
      }
    }
    set front $next
  }
}

foreach entry $unknown {
  lappend failures "clock reaches a cell that is no buffer, gate or register: $entry"
}

# ----------------------------------------------------------------------------
# Cells by master
# ----------------------------------------------------------------------------

puts "clock_tree: $stage, placement estimate, power at TT (uW)"
puts ""
puts [format "%-9s %-7s %-22s %6s %10s %10s %10s %10s" clock kind master count internal switching leakage total]
set buffer_count 0
dict for {clock entries} $cells {
  set by_master [dict create]
  foreach entry $entries {
    lassign $entry kind master inst level
    lassign [sta::instance_power $inst $tt] internal switching leakage total
    set key [list $kind $master]
    if {![dict exists $by_master $key]} {
      dict set by_master $key {0 0.0 0.0 0.0 0.0}
    }
    lassign [dict get $by_master $key] count sum_internal sum_switching sum_leakage sum_total
    dict set by_master $key [list [incr count] \
      [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
      [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]
    if {$kind eq "buffer"} {
      incr buffer_count
    }
  }
  foreach key [lsort [dict keys $by_master]] {
    lassign [dict get $by_master $key] count internal switching leakage total
    puts [format "%-9s %-7s %-22s %6d %10.1f %10.1f %10.2f %10.1f" $clock {*}$key $count \
      [expr {$internal * 1e6}] [expr {$switching * 1e6}] [expr {$leakage * 1e6}] [expr {$total * 1e6}]]
  }
}
if {$buffer_count == 0} {
  lappend failures "no clock buffer in $stage, so no tree has been built"
}

# ----------------------------------------------------------------------------
# Nets by level
# ----------------------------------------------------------------------------

# Level 0 is the net of the port. Wire length is the placement estimate's
# wire capacitance over the clock wire capacitance per micron.
set per_um [expr {[est::wire_clk_capacitance $tt] * 1e-6}]
puts ""
puts [format "%-9s %5s %5s %8s %8s %10s %10s %10s" clock level nets fanout max_fan wire_um wire_fF pin_fF]
set levels [dict create]
foreach entry $nets {
  lassign $entry clock level net fanout
  set wire [$net wire_capacitance $tt max]
  set pins [$net pin_capacitance $tt max]
  set key [list $clock $level]
  if {![dict exists $levels $key]} {
    dict set levels $key {0 0 0 0.0 0.0}
  }
  lassign [dict get $levels $key] count fanouts widest wire_sum pin_sum
  dict set levels $key [list [incr count] [expr {$fanouts + $fanout}] [expr {max($widest, $fanout)}] \
    [expr {$wire_sum + $wire}] [expr {$pin_sum + $pins}]]
}
set total_wire 0.0
set total_pins 0.0
foreach key [lsort -index 1 -integer [lsort -index 0 [dict keys $levels]]] {
  lassign [dict get $levels $key] count fanouts widest wire pins
  set total_wire [expr {$total_wire + $wire}]
  set total_pins [expr {$total_pins + $pins}]
  puts [format "%-9s %5d %5d %8.1f %8d %10.0f %10.1f %10.1f" {*}$key $count \
    [expr {double($fanouts) / $count}] $widest [expr {$wire / $per_um}] [expr {$wire * 1e15}] [expr {$pins * 1e15}]]
}
puts [format "clock_tree: clock nets %.0f um, wire %.1f fF, pins %.1f fF" \
  [expr {$total_wire / $per_um}] [expr {$total_wire * 1e15}] [expr {$total_pins * 1e15}]]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Buffer levels between the port and each register, and the worst rising
# slew at a flop and at a macro clock pin at TT. Sign-off holds clock pins to
# 60 ps at TT.
puts ""
puts [format "%-9s %-5s %6s %6s %6s %6s %10s  %s" clock kind sinks min_lvl max_lvl gated slew_ps worst_pin]
dict for {clock entries} $sinks {
  foreach kind {flop sram} {
    set depths {}
    set gated_count 0
    set slew 0.0
    set worst ""
    foreach entry $entries {
      lassign $entry pin master level gated
      if {[string match fakeram* $master] != ($kind eq "sram")} {
        continue
      }
      lappend depths $level
      incr gated_count $gated
      set vertex [lindex [$pin vertices] 0]
      set pin_slew [$vertex slew_scenes_string rise [list $tt] max 0 3]
      if {$pin_slew > $slew} {
        set slew  $pin_slew
        set worst [get_full_name $pin]
      }
    }
    if {[llength $depths]} {
      puts [format "%-9s %-5s %6d %6d %6d %6d %10.1f  %s" $clock $kind [llength $depths] \
        [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] $gated_count $slew $worst]
    }
  }
}

# ============================================================================
# Power groups at TT
# ============================================================================

# design_power lists total, sequential, combinational, clock, macro and pad,
# each as internal, switching, leakage and total
set groups [sta::design_power $tt]
if {[llength $groups] != 24} {
  lappend failures "design_power gave [llength $groups] values, not 24"
} else {
  puts ""
  puts [format "%-14s %10s %10s %10s %10s" group internal switching leakage total]
  foreach {name offset} {sequential 4 clock 12 macro 16} {
    lassign [lrange $groups $offset [expr {$offset + 3}]] internal switching leakage total
    puts [format "%-14s %10.1f %10.1f %10.2f %10.1f" $name \
      [expr {$internal * 1e6}] [expr {$switching * 1e6}] [expr {$leakage * 1e6}] [expr {$total * 1e6}]]
  }
  puts [format "clock_tree: clock network %.1f uW at TT" [expr {[lindex $groups 15] * 1e6}]]
}

# ============================================================================
# Verdict
# ============================================================================

foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "clock_tree: FAIL, [llength $failures] findings"
  exit 1
}
puts "clock_tree: done"
