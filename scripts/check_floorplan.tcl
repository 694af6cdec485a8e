# ============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization 0.54
set frozen_netlist_um2 15887.0
set target_aspect      2.0
set frozen_core_um     {243.54 121.77}
set frozen_die_um      {245.70 123.93}
set pair_channel_um    12.0
set pin_gap_um         10.0
set macro_halo_um      1.0
set core_chain_count        15
set signal_layers      {M1 M2 M3 M4 M5 M6 M7}
set supply_layers      {M8 M9}
set failures           {}

proc fail {message} {
  lappend ::failures $message
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

proc check_outline {stat_file} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set width [um [$core dx]]
  set height [um [$core dy]]
  if {abs($width / $height - $::target_aspect) > 0.01 * $::target_aspect} {
    fail [format "outline: core %.2f x %.2f um is not 2:1" $width $height]
  }
  if {$width < $height} {
    fail "outline: the long side runs south to north"
  }
  set die [$block getDieArea]
  foreach {what measured frozen} [list core [list $width $height] $::frozen_core_um \
                                       die [list [um [$die dx]] [um [$die dy]]] $::frozen_die_um] {
    lassign $measured x y
    lassign $frozen fx fy
    if {abs($x - $fx) > 0.001 || abs($y - $fy) > 0.001} {
      fail [format "outline: %s %.3f x %.3f um is not the frozen %.2f x %.2f um" $what $x $y $fx $fy]
    }
  }
  set stat [open $stat_file]
  set text [read $stat]
  close $stat
  if {![regexp {Chip area for module '\\hrpd': ([0-9.]+)} $text -> synth_area]} {
    fail "outline: no synthesized area in $stat_file"
    return
  }
  # The outline was sized for the netlist frozen at RTL freeze. Later RTL
  # changes keep the outline, so the current netlist may fill less of it,
  # never more than the target allows.
  set frozen_utilization [expr {$::frozen_netlist_um2 / ($width * $height)}]
  if {abs($frozen_utilization - $::target_utilization) > 0.01} {
    fail [format "outline: the frozen netlist fills %.1f%% of the core, not %.0f%%" \
      [expr {100 * $frozen_utilization}] [expr {100 * $::target_utilization}]]
  }
  set utilization [expr {$synth_area / ($width * $height)}]
  if {$utilization > $::target_utilization + 0.01} {
    fail [format "outline: synthesized area fills %.1f%% of the core, above %.0f%%" \
      [expr {100 * $utilization}] [expr {100 * $::target_utilization}]]
  }

  set placed 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  puts [format "outline: core %.2f x %.2f um, frozen netlist %.1f%%, synthesized %.1f%%, placed %.1f%%" \
    $width $height [expr {100 * $frozen_utilization}] [expr {100 * $utilization}] \
    [expr {100 * $placed / ($width * $height)}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macros_by_x {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list $inst [[$inst getBBox] xMin]]
    }
  }
  return [lmap entry [lsort -integer -index 1 $macros] {lindex $entry 0}]
}

proc check_macros {} {
  set core [[ord::get_db_block] getCoreArea]
  set middle [um [expr {([$core xMin] + [$core xMax]) / 2}]]
  set macros [macros_by_x]
  if {[llength $macros] != 8} {
    fail "macros: [llength $macros] found, 8 expected"
    return
  }
  foreach inst $macros index {0 1 2 3 4 5 6 7} {
    set name [$inst getName]
    set box [$inst getBBox]
    set group [expr {$index < 4 ? "ref" : "fb"}]
    if {![string match "*u_$group*" $name]} {
      fail "macros: $name stands where a $group macro belongs"
    }
    set orientation [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $orientation} {
      fail "macros: $name is [$inst getOrient], its pins must face the pair channel ($orientation)"
    }
    # place_macro puts the macro on the track grid, at most one M4 pitch up
    if {[um [expr {[$box yMin] - [$core yMin]}]] > 0.048} {
      fail "macros: $name is not flush with the south edge of the core"
    }
  }
  foreach {west east} $macros {
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {abs($channel - $::pair_channel_um) > 0.06} {
      fail [format "macros: channel of %.3f um between %s and %s" $channel [$west getName] [$east getName]]
    }
  }
  set gap_west [um [[[lindex $macros 3] getBBox] xMax]]
  set gap_east [um [[[lindex $macros 4] getBBox] xMin]]
  if {abs($gap_east - $gap_west - $::pin_gap_um) > 0.06 || abs(($gap_east + $gap_west) / 2 - $middle) > 0.1} {
    fail [format "macros: middle gap %.3f to %.3f um is not %.0f um at the middle" $gap_west $gap_east $::pin_gap_um]
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The zones stop 10 nm short of a micron, so a row or cell that abuts the
# halo passes
proc halo_zones {} {
  set block [ord::get_db_block]
  set halo [expr {round(($::macro_halo_um - 0.01) * [$block getDbUnitsPerMicron])}]
  set zones {}
  foreach inst [macros_by_x] {
    set box [$inst getBBox]
    lappend zones [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $zones
}

# Depth in um from the nearest edge of the full halo, or nothing when clear
proc halo_depth {box zone} {
  lassign $zone name x0 y0 x1 y1
  if {!([$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax])} {
    return ""
  }
  set margin [expr {round(0.01 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set depth [expr {min([$box xMax] - $x0, $x1 - [$box xMin], [$box yMax] - $y0, $y1 - [$box yMin]) + $margin}]
  return [format "%.3f" [um $depth]]
}

# Rows are final after the floorplan
proc check_row_keepouts {} {
  set zones [halo_zones]
  foreach row [[ord::get_db_block] getRows] {
    foreach zone $zones {
      set depth [halo_depth [$row getBBox] $zone]
      if {$depth ne ""} {
        fail "keep-out: row [$row getName] enters the halo of [lindex $zone 0] by $depth um"
      }
    }
  }
}

# Cells hold their final places only once they are legalized
proc check_cell_keepouts {} {
  set zones [halo_zones]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach zone $zones {
      set depth [halo_depth [$inst getBBox] $zone]
      if {$depth ne ""} {
        fail "keep-out: [$inst getName] ([[$inst getMaster] getName]) enters the halo of [lindex $zone 0] by $depth um"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc expected_side {name} {
  switch -glob -- $name {
    s_axis_* { return {west M4} }
    pa_*     { return {east M4} }
    fb_*     { return {south M5} }
    VDD      -
    VSS      { return {} }
    default  { return {north M5} }
  }
}

# A pin's centre line must lie on a track of its own layer across the edge
proc on_track_grid {box} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [$box getTechLayer]]
  if {$grid eq "NULL"} {
    return 0
  }
  set die [$block getDieArea]
  if {[$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]} {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set tracks [$grid getGridX]
  } else {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set tracks [$grid getGridY]
  }
  return [expr {$centre in $tracks}]
}

proc check_pins {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set expected [expected_side $name]
    if {![llength $expected]} {
      continue
    }
    lassign $expected side layer
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set found ""
        if {[$box xMin] <= [$die xMin]} { set found west }
        if {[$box xMax] >= [$die xMax]} { set found east }
        if {[$box yMin] <= [$die yMin]} { set found south }
        if {[$box yMax] >= [$die yMax]} { set found north }
        set on [[$box getTechLayer] getName]
        if {$found ne $side || $on ne $layer} {
          fail "pins: $name is on the $found edge in $on, not the $side edge in $layer"
        }
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {$side eq "south" && abs($x - $middle) > $::pin_gap_um / 2} {
          fail [format "pins: %s at x %.2f um lies outside the feedback gap" $name $x]
        }
        if {$name in {clk rst_n} && abs($x - $middle) > 3.0} {
          fail [format "pins: %s at x %.2f um is not at the middle of the north edge" $name $x]
        }
        if {![on_track_grid $box]} {
          fail [format "pins: %s at %.3f um on %s is off its layer's track grid" $name \
            [um [expr {$side in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]] $on]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          if {[set input [[$iterm getInst] findITerm $pin]] ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Port and repair buffers from 3_4_repair on, and hold buffers from
# 4_1_cts on, sit between the stitched flops, so a scan net is followed back
# through any buffer
proc unbuffered {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc read_chains {chain_file} {
  set chains {}
  set file [open $chain_file]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {[regexp {^chain ([0-9]+) (\S+) (\S+) (\S+) ([0-9]+)$} $line -> index clock input output length]} {
      lappend chains [list $index $clock $input $output $length {}]
    } else {
      lset chains end 5 [concat [lindex $chains end 5] [list $line]]
    }
  }
  close $file
  return $chains
}

proc check_chains {chain_file} {
  set block [ord::get_db_block]
  set chains [read_chains $chain_file]
  if {[llength $chains] != $::core_chain_count + 1} {
    fail "chains: [llength $chains] found, [expr {$::core_chain_count + 1}] expected"
  }
  set seen [dict create]
  foreach chain $chains {
    lassign $chain index clock input output length flops
    set wanted [expr {$index < $::core_chain_count ? "clk" : "ring_clk"}]
    if {$clock ne $wanted} {
      fail "chains: chain $index runs on $clock, not $wanted"
    }
    if {[llength $flops] != $length} {
      fail "chains: chain $index lists [llength $flops] flops, not $length"
    }
    set previous [[$block findBTerm $input] getNet]
    foreach name $flops {
      set flop [$block findInst $name]
      if {$flop eq "NULL" || ![string match SDFH* [[$flop getMaster] getName]]} {
        fail "chains: $name in chain $index is no scan flop"
        return
      }
      dict incr seen $name
      if {[unbuffered [[$flop findITerm SI] getNet]] ne $previous} {
        fail "chains: $name in chain $index does not follow the previous flop"
      }
      if {[clock_port [[$flop findITerm CLK] getNet]] ne $clock} {
        fail "chains: $name in chain $index is not clocked by $clock"
      }
      set previous [[$flop findITerm QN] getNet]
    }
    if {[unbuffered [[$block findBTerm $output] getNet]] ne $previous} {
      fail "chains: $output is not driven by the last flop of chain $index"
    }
    if {[string match *first_stage* [lindex $flops end]]} {
      fail "chains: chain $index ends on a synchronizer first stage"
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
      fail "chains: [$inst getName] is a $master without scan"
    } elseif {[string match SDFH* $master]} {
      set times [expr {[dict exists $seen [$inst getName]] ? [dict get $seen [$inst getName]] : 0}]
      if {$times != 1} {
        fail "chains: [$inst getName] is in $times chains"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

proc check_layers {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set lowest  [[$tech findLayer [lindex $::signal_layers 0]] getRoutingLevel]
  set highest [[$tech findLayer [lindex $::signal_layers end]] getRoutingLevel]
  if {[$block getMinRoutingLayer] < $lowest || [$block getMaxRoutingLayer] > $highest} {
    fail "layers: the flow routes signals on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
  }
  set m8 {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set layer [[$sbox getTechLayer] getName]
        if {$layer in $::supply_layers && [$net getSigType] ni {POWER GROUND}} {
          fail "layers: signal net [$net getName] has a shape on $layer"
        }
        if {$layer eq "M8"} {
          lappend m8 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} {
          continue
        }
        set inside 0
        foreach box $m8 {
          lassign $box x0 y0 x1 y1
          if {[$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 && [$sbox yMin] >= $y0 && [$sbox yMax] <= $y1} {
            set inside 1
          }
        }
        if {!$inside} {
          fail "layers: $name has an M7 strap outside the M6 to M8 via stacks"
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# Global placement, cloning and scan stitching leave cells off the rows
set unlegalized_stages {3_1_global_place 3_2_clone 3_3_scan_stitch}

proc check_all {stat_file chain_file} {
  set ::failures {}
  check_outline $stat_file
  check_macros
  check_row_keepouts
  if {[info exists ::legalized] && !$::legalized} {
    puts "keep-outs: rows judged, cells not judged before legalization"
  } else {
    check_cell_keepouts
  }
  check_pins
  check_chains $chain_file
  check_layers
  foreach failure [lrange $::failures 0 39] {
    puts "FAIL $failure"
  }
  return [llength $::failures]
}

if {![info exists ::check_floorplan_library]} {
  source flow/setup.tcl
  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_5_place"}]
  set legalized [expr {$stage ni $unlegalized_stages}]
  read_stage $stage
  set count [check_all $flow_out/synth_stat.rpt $flow_out/scan_chains.txt]
  if {$count} {
    puts "check_floorplan: $count failures at $stage"
    exit 1
  }
  set keepouts [expr {$legalized ? "rows and cells clear of the macro halos" : "rows clear of the macro halos"}]
  puts "check_floorplan: outline, macros, $keepouts, pins, chains and layers as planned at $stage"
}
