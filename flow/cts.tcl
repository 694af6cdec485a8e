# ============================================================================
# cts.tcl  Clock trees, port budgets and repair at both corners
# ============================================================================

source flow/backend_setup.tcl
read_stage 3_5_place 0

set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder gives macros a tree of their own only where a clock net
# drives macros and registers together. Each SRAM clock pin hangs alone on
# the output of its wrapper's ICG, which is a register sink of the main
# tree, so the pins stay connected. A netlist that breaks this stops here.
set sram_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set loads   [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set driver  [[[lindex $drivers 0] getInst] getMaster]
  if {[llength $loads] != 1 || ![string match ICG* [$driver getName]]} {
    error "cts: [$inst getName]/clk shares [$net getName] with [expr {[llength $loads] - 1}] other sinks behind [$driver getName]"
  }
  incr sram_pins
}
puts "cts: $sram_pins SRAM clock pins, each alone behind its own ICG"

# ============================================================================
# Tree
# ============================================================================

# The clk pin stands at the middle of the north edge, and the builder's
# H-tree from there is the balanced trunk to the quadrants. Clock wires are
# estimated with the fitted clock RC of the design settings, and the tree
# uses BUFx12 class buffers in LVT, like the flops.
#
# Leaves take up to 30 sinks within 50 um, without dummy loads. On release
# 1.1's placed database this takes the tree from 7.70 to 5.08 mW at TT
# (every branch running), with 1,850 hold buffers against 1,887 and flop
# clock slew at most 49.6 ps at TT, which keeps 10 ps under the 60 ps limit
# for the step to extracted wires (runs/18_clock_tree.rst). The margin rests
# on the leaf split below. 24 sinks within 45 um read 59.2 ps.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 50 \
  -dont_use_dummy_load \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Far sinks of a leaf
# ----------------------------------------------------------------------------

# Fixed-size clusters can join a near group of registers with a few far
# ones on one leaf. With 30-sink clusters the held_data registers of
# ring_clk and their clones near the east edge shared a leaf that spanned
# 200 um, at 226.9 ps of clock slew. A leaf with a sink more than 60 um from
# its buffer is therefore cut along x into groups of at most 50 um, and each
# group but the one nearest the buffer gets a copy of that buffer at its
# centre, driven from the same parent net so that its level stays the same.
set leaf_reach  [expr {60 * [$block getDbUnitsPerMicron]}]
set group_span  [expr {50 * [$block getDbUnitsPerMicron]}]
set leaf_splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set sinks {}
  set reached 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend sinks [list $x $y $iterm]
    if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
      set reached 1
    }
  }
  if {!$reached} {
    continue
  }

  # Groups along x
  set groups {}
  set group {}
  foreach sink [lsort -real -index 0 $sinks] {
    set trial [linsert $group end $sink]
    set xs [lmap s $trial {lindex $s 0}]
    set ys [lmap s $trial {lindex $s 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$group ne "" && $span > $group_span} {
      lappend groups $group
      set group [list $sink]
    } else {
      set group $trial
    }
  }
  lappend groups $group

  # Nearest group stays on the leaf
  set centres {}
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap s $group {lindex $s 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap s $group {lindex $s 1}]] / [llength $group]}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$centres eq "" || $distance < $nearest_distance} {
      set nearest [llength $centres]
      set nearest_distance $distance
    }
    lappend centres [list $x $y]
  }

  set index -1
  foreach group $groups centre $centres {
    if {[incr index] == $nearest} {
      continue
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split_$leaf_splits"]
    set split_net [odb::dbNet_create $block "[$net getName]_split_$leaf_splits"]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $split_net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $split_net
    }
    $buffer setLocation {*}$centre
    $buffer setPlacementStatus PLACED
    incr leaf_splits
  }
}
puts "cts: $leaf_splits far sink groups split from their leaves"

detailed_placement
estimate_parasitics -placement
report_cts

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets now count from the mean register arrival at every corner
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port registers against the mean
# ----------------------------------------------------------------------------

# Reported only. Moving the late port registers of a leaf to a leaf of their
# own, driven from the same parent net or from the level above, spread them
# further on run 14's placement (runs/22_closing_run_1_2_1.rst).
source flow/port_registers.tcl
sta::worst_slack_cmd max
set times [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {[regexp {^(SDFH|DFF)} [get_name [[$pin instance] cell]]] && [dict exists [set found [arrivals $pin]] clk]} {
    dict set times [get_full_name [$pin instance]] [dict get $found clk]
  }
}
set registers [dict keys [port_registers $block]]
foreach corner {ss ff} {
  set values [lmap {name by_corner} $times {dict get $by_corner $corner}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set offsets [lmap register $registers {expr {[dict exists $times $register] ? [dict get $times $register $corner] - $mean : [continue]}}]
  puts [format "cts: %d port registers of clk at %s, %+.1f to %+.1f ps from the mean of %.1f ps" \
    [llength $offsets] $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
}

foreach corner {ss ff} {
  report_clock_skew -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}
report_corners "cts before repair"

# ============================================================================
# Repair at SS and FF
# ============================================================================

# The setup margin covers part of the step from the placement estimate to
# the extracted routes: in run 04 setup went from -0.2 ps here to -37.2 ps
# at sign-off. Hold keeps a small margin: a 15 ps margin took 1,075 hold
# buffers in run 05 against 134 in run 04, and the ECO stage repairs the
# few hold misses of the extracted wires with some 100 buffers.
set setup_margin 15
set hold_margin  5

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 90 -max_iterations 1500
repair_timing -hold  -hold_margin  $hold_margin -max_buffer_percent 40 -max_utilization 90

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "cts after repair"
report_design_area

write_stage 4_1_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $flow_out/cts_timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -scenes ss -group_path_count 10 -digits 1 >> $report
foreach corner {ss ff} {
  report_clock_skew -scenes $corner -digits 1 >> $report
}
