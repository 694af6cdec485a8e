# ============================================================================
# eco.tcl  Timing repair on the routed database, routed again in place
# ============================================================================

# The stage runs in rounds, each in a session of its own that make starts
# (flow/backend.mk). A round reads the routed database (5_2_route, or the
# previous round's), repairs on its extracted timing, routes the changes
# again and writes 5_3_eco_roundN. While a miss remains and rounds are left
# (ECO_ROUNDS, 2), it writes no 5_3_eco, and make starts the next round.
# Otherwise the last database written, or the one read where nothing was
# missed, is copied to 5_3_eco.

source flow/backend_setup.tcl

set round  [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
set input  [expr {$round == 1 ? "5_2_route" : "5_3_eco_round[expr {$round - 1}]"}]
set output 5_3_eco_round$round
read_stage $input
puts "eco: round $round of at most $rounds, from $input"

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# A database is extracted in a session of its own, which leaves the
# router's patches in this one. The first round extracts the routed stage;
# a later round reads what the round before it extracted.
proc extract {stage} {
  set ::env(EXTRACT_STAGE) $stage
  exec openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
}
if {$round == 1} {
  extract $input
}
read_spef -corner ss $flow_out/$input.spef
read_spef -corner ff $flow_out/$input.spef

proc worst_slacks {} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
  set hold  [sta::time_sta_ui [tcl::mathfunc::min \
    [sta::worst_slack_scene [sta::find_scene ss] min] \
    [sta::worst_slack_scene [sta::find_scene ff] min]]]
  return [list $setup $hold]
}

report_corners "eco round $round before repair"
lassign [worst_slacks] setup hold

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every instance's master and place, and every net's pins, so that the nets
# that a repair touches can be found and routed again
proc snapshot {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set pins [dict create]
  foreach net [$::block getNets] {
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    dict set pins [$net getName] [lsort $names]
  }
  return [list $places $pins]
}

# The repair is on unless ECO_REPAIR is 0
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]

# A database that stands is copied to the stage's output
if {$setup >= 0 && $hold >= 0} {
  puts [format "eco: setup %.1f ps and hold %.1f ps met, %s stands" $setup $hold $input]
  file copy -force $flow_out/$input.odb $flow_out/5_3_eco.odb
} elseif {!$repair} {
  puts [format "eco: setup %.1f ps and hold %.1f ps missed, repair off, %s stands" $setup $hold $input]
  file copy -force $flow_out/$input.odb $flow_out/5_3_eco.odb
} else {
  # The resizer takes the parasitics of each net that it changes from the
  # placement estimate. Global routes made again from a routed database
  # stopped it where a route missed a pin (RSZ-0074 in run 04, and in a
  # second round on run 04's repaired database), so none are used here.
  estimate_parasitics -placement
  report_corners "eco placement estimate"

  # The extracted parasitics then replace the estimate on every net, so the
  # repair starts from the extracted slack, and only the nets that it
  # changes fall back to the estimate. The margins cover the estimate on
  # those nets.
  read_spef -corner ss $flow_out/$input.spef
  read_spef -corner ff $flow_out/$input.spef
  report_corners "eco extracted, before repair"
  set setup_margin 15
  set hold_margin  10

  lassign [snapshot] places_before pins_before

  # Hold is repaired again after setup, whose resizing takes some of its
  # margin
  repair_design -slew_margin 10 -cap_margin 10 -max_utilization 90
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -max_utilization 90
  if {$setup < 0} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 90 -max_iterations 1000
  }
  repair_timing -hold -hold_margin [expr {$hold_margin / 2.0}] -max_buffer_percent 10 -max_utilization 90
  report_corners "eco repaired, before routing"

  # Only new and resized cells move in legalization: every other cell is
  # locked for it and placed again after it
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name] &&
        [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Every signal wire is removed and the whole block is routed again along
  # fresh guides. With only the changed nets removed, the router stopped on
  # an unchanged net that it ripped up near a change (DRT-1231, "pin does not
  # have access point", twice in run 06), and it reroutes most of the block
  # in either case.
  lassign [snapshot] places_after pins_after
  set moved 0
  dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
      incr moved
    }
  }
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "eco: $moved instances added, resized or moved; the wires of $removed nets removed"

  # Guides for every net for the router, made with the settings of the
  # global route stage
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M7 0.20
  global_route -congestion_iterations 100 -congestion_report_file $flow_out/5_3_congestion.rpt
  detailed_route \
    -output_drc $flow_out/5_3_route_drc.rpt \
    -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco: $violations DRC violations after routing again"
  if {$violations} {
    error "eco: $violations DRC violations after routing again"
  }
  write_stage $output

  extract $output
  read_spef -corner ss $flow_out/$output.spef
  read_spef -corner ff $flow_out/$output.spef
  report_corners "eco round $round after repair"
  lassign [worst_slacks] setup hold
  if {($setup >= 0 && $hold >= 0) || $round >= $rounds} {
    puts [format "eco: round %d ends at setup %.1f ps and hold %.1f ps, %s stands" $round $setup $hold $output]
    file copy -force $flow_out/$output.odb $flow_out/5_3_eco.odb
  } else {
    puts [format "eco: round %d ends at setup %.1f ps and hold %.1f ps, next round" $round $setup $hold]
  }
}

report_design_area
