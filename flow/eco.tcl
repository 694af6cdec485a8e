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
read_stage $input 1 0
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

# Port budgets count from the register that sign-off picks on the extracted
# tree. Read before the SPEF, the SDC took its reference from unloaded clock
# nets, and in run 14 the repair view read three input endpoints 11 to 12 ps
# better than sign-off at FF. The SPEF is read again after the SDC, because
# the output loads that the SDC sets are not timed until then.
read_sdc constraints/flow.sdc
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

# ----------------------------------------------------------------------------
# Figures of a timing view
# ----------------------------------------------------------------------------

# Names are compared without escapes, because the database and the SPEF
# escape bus brackets and the timer does not
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc net_wire_cap {net} {
  return [expr {[$net wire_capacitance [sta::find_scene ss] max] * 1e15}]
}

proc wire_caps {} {
  set caps [dict create]
  foreach net [get_nets -hierarchical *] {
    dict set caps [plain [get_full_name $net]] [net_wire_cap $net]
  }
  return $caps
}

proc endpoint_slacks {} {
  set slacks [dict create]
  foreach pin [all_registers -data_pins] {
    dict set slacks [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min] $pin]
  }
  return $slacks
}

# Pins over the slew limit, from the checker's own report
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend pins [list $pin $limit $slew]
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "eco: [llength $pins] slew violations read from the report, [sta::max_slew_violation_count] counted"
  }
  return $pins
}

# Setup at SS, hold at FF and the slew violations
proc view_figures {} {
  return [list \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]] \
    [sta::max_slew_violation_count]]
}

proc path_nets {pin delay scene} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -scenes $scene -to $pin -fields {net} -digits 1
  set text [sta::redirect_string_end]
  set names [dict create]
  foreach {line name} [regexp -all -inline -line {(\S+) \(net\)\s*$} $text] {
    dict set names [plain $name] 1
  }
  return [dict keys $names]
}

proc net_reason {name} {
  if {$name in $::changed_plain} {
    return "changed by the repair"
  } elseif {$name in $::reroute_plain} {
    return "met at a cell edge, routed again"
  }
  return "kept"
}

# A SPEF of the kept nets' extraction and the other nets' estimate. The
# timer drops the parasitics of every net that a SPEF it reads leaves out,
# so the two must be read as one file.
proc spef_name_map {file} {
  set index [dict create]
  set in [open $file r]
  set units {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> number name]} {
      dict set index *$number $name
    } elseif {[regexp {^\*[CR]_UNIT} $line]} {
      lappend units $line
    } elseif {[string match "*D_NET *" $line]} {
      break
    }
  }
  close $in
  return [list $index $units]
}

proc spef_unit {units key} {
  set scales {F 1 PF 1e-12 FF 1e-15 OHM 1 KOHM 1e3}
  foreach line $units {
    if {[regexp "^\\*$key (\\S+) (\\S+)" $line -> value unit] && [dict exists $scales $unit]} {
      return [expr {$value * [dict get $scales $unit]}]
    }
  }
  error "eco: no $key in the SPEF header ($units)"
}

proc spef_merge {extracted estimated target names} {
  set replaced [dict create]
  foreach name $names {
    dict set replaced [plain $name] 1
  }
  lassign [spef_name_map $extracted] extracted_index extracted_units
  lassign [spef_name_map $estimated] estimated_index estimated_units
  set cap_scale [expr {[spef_unit $estimated_units C_UNIT] / [spef_unit $extracted_units C_UNIT]}]
  set res_scale [expr {[spef_unit $estimated_units R_UNIT] / [spef_unit $extracted_units R_UNIT]}]
  set out [open $target w]

  # Extraction of the kept nets
  set in [open $extracted r]
  set copying 1
  while {[gets $in line] >= 0} {
    if {[regexp {^\*D_NET (\S+)} $line -> key]} {
      set name [expr {[dict exists $extracted_index $key] ? [dict get $extracted_index $key] : $key}]
      set copying [expr {![dict exists $replaced [plain $name]]}]
    }
    if {$copying} {
      puts $out $line
    }
    if {$line eq "*END"} {
      set copying 1
    }
  }
  close $in

  # Estimate of the others, with names written out in place of the index
  set in [open $estimated r]
  set copying 0
  set merged 0
  set section CONN
  while {[gets $in line] >= 0} {
    if {[regexp {^\*D_NET (\S+)} $line -> key]} {
      set name [expr {[dict exists $estimated_index $key] ? [dict get $estimated_index $key] : $key}]
      set copying [dict exists $replaced [plain $name]]
      incr merged $copying
    }
    if {[regexp {^\*(CONN|CAP|RES)} $line -> word]} {
      set section $word
    }
    if {$copying} {
      set expanded ""
      set start 0
      foreach {match number} [regexp -all -inline -indices {\*(\d+)} $line] {
        set key [string range $line {*}$match]
        append expanded [string range $line $start [expr {[lindex $match 0] - 1}]]
        append expanded [expr {[dict exists $estimated_index $key] ? [dict get $estimated_index $key] : $key}]
        set start [expr {[lindex $match 1] + 1}]
      }
      set line [string cat $expanded [string range $line $start end]]

      # Total and element values in the units of the extraction
      if {[regexp {^(\*D_NET \S+ )(\S+)$} $line -> head value]} {
        set line $head[expr {$value * $cap_scale}]
      } elseif {$section eq "CAP" && [regexp {^(\d+ .* )(\S+)$} $line -> head value]} {
        set line $head[expr {$value * $cap_scale}]
      } elseif {$section eq "RES" && [regexp {^(\d+ .* )(\S+)$} $line -> head value]} {
        set line $head[expr {$value * $res_scale}]
      }
      puts $out $line
    }
    if {$line eq "*END"} {
      set copying 0
    }
  }
  close $in
  close $out
  return $merged
}

# Worst slack at each endpoint of a path from an input port or to an output
# port, by check and corner, for comparison with sign-off's own figures
proc write_port_slacks {file} {
  set out [open $file w]
  foreach {check delay scene} {setup max ss hold min ss hold min ff} {
    foreach option {-from -to} ports [list [all_inputs -no_clocks] [all_outputs]] {
      foreach path_end [find_timing_paths $option $ports -path_delay $delay -scenes $scene \
                          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        puts $out [format "%s\t%s\t%s\t%.2f" $check $scene [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
      }
    }
  }
  close $out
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
  write_port_slacks $flow_out/$input.ports.tsv
  file copy -force $flow_out/$input.odb $flow_out/5_3_eco.odb
} elseif {!$repair} {
  puts [format "eco: setup %.1f ps and hold %.1f ps, repair off, %s stands" $setup $hold $input]
  write_port_slacks $flow_out/$input.ports.tsv
  file copy -force $flow_out/$input.odb $flow_out/5_3_eco.odb
} else {
  # ------------------------------------------------------------------------
  # Parasitics for the repair
  # ------------------------------------------------------------------------

  # Each net that the resizer changes is estimated from global routes, which
  # read routed loads as extraction does, including long high-fanout nets
  # on the lower layers. The placement estimate read such a net of the core
  # reset tree about 30 ps faster than its extraction. The extraction is
  # then read over the estimate, so every unchanged net keeps its own.
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M7 0.20
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
  report_corners "eco global-route estimate"
  read_spef -corner ss $flow_out/$input.spef
  read_spef -corner ff $flow_out/$input.spef
  report_corners "eco extracted, before repair"

  # ------------------------------------------------------------------------
  # Repair
  # ------------------------------------------------------------------------

  # Margins cover the global-route estimate on the changed nets and the
  # kept nets that the router rips up beside them
  set setup_margin 5
  set hold_margin  10

  lassign [snapshot] places_before pins_before

  # Slew is repaired to 90% of the limit, because the router moves kept
  # nets beside the changed ones. On run 10's database it raised the slew of
  # one kept 57-pin net by 14 to 21 ps, 4 to 7% of the limit, and 21 pins
  # that no repair had seen ended over it.
  repair_design -slew_margin 10 -max_utilization 90
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -max_utilization 90

  # Setup is repaired whenever the view after hold and electrical repair is
  # below its margin, even in a round that began with setup met, because
  # buffers of those repairs can slow a path that had no miss
  lassign [worst_slacks] setup_after_hold
  puts [format "eco: setup %.1f ps after hold and electrical repair, margin %.1f ps" $setup_after_hold $setup_margin]
  if {$setup_after_hold < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 90 -max_iterations 1000
    repair_timing -hold -hold_margin [expr {$hold_margin / 2.0}] -max_buffer_percent 10 -max_utilization 90
  }
  report_corners "eco repaired, before legalization"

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
  set changed_plain [lmap name [dict keys $reroute] {plain $name}]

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
  # Clock nets that the repair left alone keep their wires. In run 14 the
  # check took clk, whose port the router could reach only off its grid,
  # and the net was left open after its reroute.
  set kept_clock_nets 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL" || [dict exists $reroute [$net getName]]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      incr kept_clock_nets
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
  set clock_reroutes [lmap net [dict values $reroute] {expr {[$net getSigType] eq "CLOCK" ? [$net getName] : [continue]}}]
  puts "eco: [dict size $moved] instances added, resized or moved; $changed_nets nets changed and $edge_nets nets met at a cell edge routed again; $unrouted signal nets without wires"
  puts "eco: [llength $clock_reroutes] clock nets routed again ([join [lrange $clock_reroutes 0 9] {, }]), $kept_clock_nets unchanged clock nets kept"

  # --------------------------------------------------------------------------
  # Routing guides and the repair view
  # --------------------------------------------------------------------------

  # Guides for every net, made with the settings of the global route stage.
  # The router keeps the wires that stand and routes only the nets without
  # wires along them.
  global_route -congestion_iterations 100 -congestion_report_file $flow_out/5_3_congestion.rpt

  # The repair view times every net routed again on those guides and every
  # kept net on its extraction. The estimate as written reads up to about
  # 10% less wire capacitance than the one in memory, so each net routed
  # again must only carry a nonzero value.
  # The estimate is written per corner, as NAME_ss.spef and NAME_ff.spef
  estimate_parasitics -global_routing -spef_file $flow_out/$output.estimate.spef
  set reroute_plain [lmap name [dict keys $reroute] {plain $name}]
  set estimated_caps [wire_caps]
  foreach corner {ss ff} {
    set estimate $flow_out/$output.estimate_$corner.spef
    set merged [spef_merge $flow_out/$input.spef $estimate $flow_out/$output.view_$corner.spef $reroute_plain]
    read_spef -corner $corner $flow_out/$output.view_$corner.spef
    file delete $estimate $flow_out/$output.view_$corner.spef
  }
  puts "eco: $merged nets routed again take their global-route estimate in the repair view"
  set view_caps [wire_caps]
  set lost 0
  set largest 0.0
  foreach name $reroute_plain {
    if {![dict exists $estimated_caps $name] || [dict get $estimated_caps $name] <= 0.0} {
      continue
    }
    set estimate [dict get $estimated_caps $name]
    if {[dict get $view_caps $name] <= 0.0} {
      incr lost
    }
    set largest [expr {max($largest, abs([dict get $view_caps $name] - $estimate) / $estimate)}]
  }
  if {$lost} {
    error "eco: $lost nets routed again lost their global-route estimate when the kept extraction was read"
  }
  puts [format "eco: wire capacitance of the nets routed again differs by at most %.1f%% from the estimate in memory" [expr {100.0 * $largest}]]
  report_corners "eco repair view"
  set view [view_figures]
  set view_endpoints [endpoint_slacks]
  set view_slews [dict create]
  foreach row [slew_violations] {
    dict set view_slews [lindex $row 0] [lindex $row 2]
  }
  puts [format "eco round %d repair view: setup %.1f ps (SS), hold %.1f ps (FF), %d slew violations" $round {*}$view]

  # --------------------------------------------------------------------------
  # Routing
  # --------------------------------------------------------------------------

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
  # Opens
  # --------------------------------------------------------------------------

  # The router reports no open, so every signal net of the written database
  # is checked for one in a session of its own
  if {[catch {exec openroad -no_init -no_splash -python scripts/check_opens.py $flow_out/$output.odb >@ stdout 2>@ stderr} message]} {
    error "eco: round $round left a signal net open or could not check it ($message)"
  }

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
  set extracted [view_figures]
  write_port_slacks $flow_out/$output.ports.tsv
  puts [format "eco round %d extracted:   setup %.1f ps (SS), hold %.1f ps (FF), %d slew violations" $round {*}$extracted]

  # --------------------------------------------------------------------------
  # Repair view against extraction
  # --------------------------------------------------------------------------

  # Endpoints that extraction reads more than 5 ps worse than the view, and
  # the nets of the worst such path with the reason each was routed
  set tolerance 5.0
  set extracted_endpoints [endpoint_slacks]
  set extracted_caps [wire_caps]
  set report [open $flow_out/$output.rpt w]
  puts $report "Repair view against extraction, ECO round $round ($input to $output)\n"
  puts $report [format "%-28s %10s %10s %10s" Figure View Extracted Difference]
  foreach label {"Setup WNS at SS (ps)" "Hold WNS at FF (ps)" "Slew violations at SS"} before $view after $extracted {
    puts $report [format "%-28s %10.1f %10.1f %+10.1f" $label $before $after [expr {$after - $before}]]
  }
  lassign $view view_setup view_hold
  lassign $extracted extracted_setup extracted_hold
  set agree [expr {abs($extracted_setup - $view_setup) <= $tolerance && abs($extracted_hold - $view_hold) <= $tolerance
                   && [lindex $extracted 2] <= [lindex $view 2]}]
  puts [format "eco round %d: view and extraction %s %.0f ps (setup %+.1f ps, hold %+.1f ps, slew %+d)" \
    $round [expr {$agree ? "agree within" : "differ by more than"}] $tolerance [expr {$extracted_setup - $view_setup}] \
    [expr {$extracted_hold - $view_hold}] [expr {[lindex $extracted 2] - [lindex $view 2]}]]

  foreach check {setup hold} index {0 1} delay {max min} scene {ss ff} {
    set worse {}
    dict for {pin slacks} $extracted_endpoints {
      if {![dict exists $view_endpoints $pin]} {
        continue
      }
      set before [lindex [dict get $view_endpoints $pin] $index]
      set after  [lindex $slacks $index]
      if {$after < $tolerance && $before - $after > $tolerance} {
        lappend worse [list $pin $before $after]
      }
    }
    set worse [lsort -real -index 2 $worse]
    puts $report "\n[string totitle $check]: [llength $worse] endpoints below $tolerance ps read more than $tolerance ps worse extracted"
    foreach row [lrange $worse 0 9] {
      puts $report [format "  %-64s view %7.1f extracted %7.1f" {*}$row]
    }
    if {![llength $worse]} {
      continue
    }
    set pin [lindex [dict get $extracted_endpoints [lindex $worse 0 0]] 2]
    puts $report "Nets of the worst path ([lindex $worse 0 0]), wire capacitance in fF:"
    foreach name [path_nets $pin $delay $scene] {
      if {![dict exists $extracted_caps $name]} {
        continue
      }
      set before [expr {[dict exists $view_caps $name] ? [dict get $view_caps $name] : 0.0}]
      set after  [dict get $extracted_caps $name]
      set reason [net_reason $name]
      if {$reason eq "kept" && abs($after - $before) > 0.01 * max($before, 0.1)} {
        set reason "kept, wire changed by the router"
      }
      puts $report [format "  %-48s view %6.1f extracted %6.1f  %s" $name $before $after $reason]
    }
  }

  set slews [slew_violations]
  puts $report "\nSlew: [llength $slews] pins over the limit extracted, slew in ps"
  foreach row $slews {
    lassign $row pin limit slew
    set before [expr {[dict exists $view_slews $pin] ? [format %.1f [dict get $view_slews $pin]] : "met"}]
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    set reason "net not found"
    if {[llength $net]} {
      set net [plain [get_full_name $net]]
      set reason "net $net, [net_reason $net]"
    }
    puts $report [format "  %-56s view %6s extracted %6.1f  %s" $pin $before $slew $reason]
  }
  close $report
  puts "eco round $round: view against extraction in $flow_out/$output.rpt"

  puts [format "eco round %d: setup %.1f ps repaired, %.1f ps extracted; hold %.1f ps repaired, %.1f ps extracted" \
    $round $view_setup $extracted_setup $view_hold $extracted_hold]
  set electrical [expr {$slew_count + $cap_count}]
  if {($setup >= 0 && $hold >= 0 && !$electrical) || $round >= $rounds} {
    puts [format "eco: round %d ends at setup %.1f ps and hold %.1f ps, %s stands" $round $setup $hold $output]
    file copy -force $flow_out/$output.odb $flow_out/5_3_eco.odb
  } else {
    puts [format "eco: round %d ends at setup %.1f ps and hold %.1f ps, next round" $round $setup $hold]
  }
}

report_design_area
