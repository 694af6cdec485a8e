# ============================================================================
# eco.tcl  Timing and electrical repair on the routed database
# ============================================================================

# The stage runs in rounds, each in a session of its own that make starts
# (flow/backend.mk). A round reads the routed database (5_2_route, or the
# previous round's), repairs on its extracted timing, routes only the nets
# that the repair changed and writes 5_3_eco_roundN. While a miss remains
# and rounds are left (ECO_ROUNDS, 2), it writes no 5_3_eco, and make starts
# the next round. Otherwise the last database written, or the one read where
# nothing was missed, is copied to 5_3_eco.

source flow/backend_setup.tcl

set round  [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
set input  [expr {$round == 1 ? "5_2_route" : "5_3_eco_round[expr {$round - 1}]"}]
set output 5_3_eco_round$round
read_stage $input
puts "eco: round $round of at most $rounds, from $input"

set db    [ord::get_db]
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

# Slew and capacitance only: counting fanout violations here stops the
# session with signal 11 in OpenSTA's fanout check
proc electrical_violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

report_corners "eco round $round before repair"
lassign [worst_slacks] setup hold
lassign [electrical_violations] slew_count cap_count
puts "eco round $round before repair: $slew_count slew and $cap_count capacitance violations"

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
set electrical [expr {$slew_count + $cap_count}]

# A database that stands is copied to the stage's output
if {$setup >= 0 && $hold >= 0 && !$electrical} {
  puts [format "eco: setup %.1f ps and hold %.1f ps met, %s stands" $setup $hold $input]
  file copy -force $flow_out/$input.odb $flow_out/5_3_eco.odb
} elseif {!$repair} {
  puts [format "eco: setup %.1f ps and hold %.1f ps, repair off, %s stands" $setup $hold $input]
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
  # changes fall back to the estimate. The timing margins cover the
  # estimate on those nets. Every other wire is kept, so slew and
  # capacitance are repaired on the extracted values without margin.
  read_spef -corner ss $flow_out/$input.spef
  read_spef -corner ff $flow_out/$input.spef
  report_corners "eco extracted, before repair"
  set setup_margin 15
  set hold_margin  10

  lassign [snapshot] places_before pins_before

  # Hold is repaired again after setup, whose resizing takes some of its
  # margin
  repair_design -max_utilization 90
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -max_utilization 90
  if {$setup < 0} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 90 -max_iterations 1000
  }
  repair_timing -hold -hold_margin [expr {$hold_margin / 2.0}] -max_buffer_percent 10 -max_utilization 90
  report_corners "eco repaired, before routing"
  lassign [worst_slacks] repair_setup repair_hold

  # --------------------------------------------------------------------------
  # Legalization
  # --------------------------------------------------------------------------

  # Only new and resized cells move: every other cell is locked for it and
  # placed again after it. A new cell, or one whose width changed, keeps one
  # site free on each side as a precaution, so that it joins no unchanged
  # cell's row group in pin access and leaves that cell's access points where
  # its kept wires meet them. A threshold-voltage swap keeps its width and is
  # not padded, because padding moved 43 such cells in run 07.
  set locked {}
  set padded {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {![dict exists $places_before $name]} {
      lappend padded [sta::find_instance $name]
      continue
    }
    set master_before [$db findMaster [lindex [dict get $places_before $name] 0]]
    if {$master_before eq [$inst getMaster]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {[$master_before getWidth] != [[$inst getMaster] getWidth]} {
      lappend padded [sta::find_instance $name]
    }
  }
  if {[llength $padded]} {
    set_placement_padding -instances $padded -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # --------------------------------------------------------------------------
  # Nets to route again
  # --------------------------------------------------------------------------

  # Wires of a net whose pins changed, moved or were resized no longer
  # reach them, so they are removed and the net is routed afresh
  lassign [snapshot] places_after pins_after
  set moved [dict create]
  dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
      dict set moved $name 1
    }
  }
  set reroute [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
      dict set reroute $name $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        dict set reroute $name $net
        break
      }
    }
  }
  set changed_nets [dict size $reroute]

  # A kept wire can meet a pin only by a planar overlap at the edge of a
  # global-routing cell, with the pin's access point in the next cell (the
  # scan-enable pin of st14_y[9]_reg_clone in run 06). The router cuts its
  # search windows on those edges, and a window that rips up such a net near
  # a new violation finds the pin without an access point and stops
  # (DRT-1231). These nets are routed again from their access points.
  set grid_x   [[$block getGCellGrid] getGridX]
  set grid_y   [[$block getGCellGrid] getGridY]
  set gcell    [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set origin_x [lindex $grid_x 0]
  set origin_y [lindex $grid_y 0]

  proc placed_rect {inst rect} {
    lassign [$inst getLocation] x0 y0
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign $rect a0 b0 a1 b1
    switch [$inst getOrient] {
      R0      { return [list [expr {$x0 + $a0}] [expr {$y0 + $b0}] [expr {$x0 + $a1}] [expr {$y0 + $b1}]] }
      MX      { return [list [expr {$x0 + $a0}] [expr {$y0 + $height - $b1}] [expr {$x0 + $a1}] [expr {$y0 + $height - $b0}]] }
      MY      { return [list [expr {$x0 + $width - $a1}] [expr {$y0 + $b0}] [expr {$x0 + $width - $a0}] [expr {$y0 + $b1}]] }
      R180    { return [list [expr {$x0 + $width - $a1}] [expr {$y0 + $height - $b1}] [expr {$x0 + $width - $a0}] [expr {$y0 + $height - $b0}]] }
      default { error "eco: orientation [$inst getOrient] of [$inst getName]" }
    }
  }

  set pin_cache [dict create]
  proc pin_rects {mterm} {
    global pin_cache
    set key [[$mterm getMaster] getName]/[$mterm getName]
    if {![dict exists $pin_cache $key]} {
      set rects {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend rects [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      dict set pin_cache $key $rects
    }
    return [dict get $pin_cache $key]
  }

  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set edge_nets 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL" || [dict exists $reroute [$net getName]]} {
      continue
    }

    # Shapes on the pin layers M1 and M2
    set shapes {}
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            continue
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        if {"M1" in $layers || "M2" in $layers} {
          lappend shapes [list [$shape isVia] $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }

    # Pins met only by wire ends, away from the access point's cell
    foreach iterm [$net getITerms] {
      set points [$iterm getPrefAccessPoints]
      if {[llength $points] != 1} {
        continue
      }
      set inst [$iterm getInst]
      set point [[lindex $points 0] getPoint]
      lassign [placed_rect $inst [concat $point $point]] access_x access_y
      set column [expr {($access_x - $origin_x) / $gcell}]
      set row    [expr {($access_y - $origin_y) / $gcell}]
      set planar 0
      set via_or_point 0
      foreach rect [pin_rects [$iterm getMTerm]] {
        lassign [placed_rect $inst [lrange $rect 1 4]] pin_x0 pin_y0 pin_x1 pin_y1
        foreach shape $shapes {
          lassign $shape is_via layers x0 y0 x1 y1
          if {[lindex $rect 0] ni $layers} {
            continue
          }
          set overlap_x0 [expr {max($x0, $pin_x0)}]
          set overlap_x1 [expr {min($x1, $pin_x1)}]
          set overlap_y0 [expr {max($y0, $pin_y0)}]
          set overlap_y1 [expr {min($y1, $pin_y1)}]
          if {$overlap_x0 >= $overlap_x1 || $overlap_y0 >= $overlap_y1} {
            continue
          }
          if {$is_via || ($access_x >= $x0 && $access_x <= $x1 && $access_y >= $y0 && $access_y <= $y1)} {
            set via_or_point 1
          } elseif {($overlap_x0 - $origin_x) / $gcell != $column || ($overlap_x1 - 1 - $origin_x) / $gcell != $column ||
                    ($overlap_y0 - $origin_y) / $gcell != $row || ($overlap_y1 - 1 - $origin_y) / $gcell != $row} {
            set planar 1
          }
        }
      }
      if {$planar && !$via_or_point} {
        dict set reroute [$net getName] $net
        incr edge_nets
        break
      }
    }
  }

  dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "eco: [dict size $moved] instances added, resized or moved; $changed_nets nets changed and $edge_nets nets met at a cell edge routed again; $unrouted signal nets without wires"

  # --------------------------------------------------------------------------
  # Routing
  # --------------------------------------------------------------------------

  # Guides for every net, made with the settings of the global route stage.
  # The router keeps the wires that stand and routes only the nets without
  # wires along them.
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M7 0.20
  global_route -congestion_iterations 100 -congestion_report_file $flow_out/5_3_congestion.rpt

  set route_start [clock seconds]
  detailed_route \
    -output_drc $flow_out/5_3_route_drc.rpt \
    -verbose 1
  set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
  set peak_memory [lindex [regexp -inline -line {^VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status]] 1]
  set violations [detailed_route_num_drvs]
  puts [format "eco: %d DRC violations after routing %d nets in %.1f min, session peak %.1f GB" \
    $violations $unrouted $route_minutes [expr {$peak_memory / 1048576.0}]]
  if {$violations} {
    error "eco: $violations DRC violations after routing"
  }
  write_stage $output

  # --------------------------------------------------------------------------
  # Extracted result
  # --------------------------------------------------------------------------

  extract $output
  read_spef -corner ss $flow_out/$output.spef
  read_spef -corner ff $flow_out/$output.spef
  report_corners "eco round $round after repair"
  lassign [worst_slacks] setup hold
  lassign [electrical_violations] slew_count cap_count
  puts "eco round $round after repair: $slew_count slew and $cap_count capacitance violations"
  puts [format "eco round %d: setup %.1f ps repaired, %.1f ps extracted; hold %.1f ps repaired, %.1f ps extracted" \
    $round $repair_setup $setup $repair_hold $hold]
  set electrical [expr {$slew_count + $cap_count}]
  if {($setup >= 0 && $hold >= 0 && !$electrical) || $round >= $rounds} {
    puts [format "eco: round %d ends at setup %.1f ps and hold %.1f ps, %s stands" $round $setup $hold $output]
    file copy -force $flow_out/$output.odb $flow_out/5_3_eco.odb
  } else {
    puts [format "eco: round %d ends at setup %.1f ps and hold %.1f ps, next round" $round $setup $hold]
  }
}

report_design_area
