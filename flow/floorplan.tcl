# ============================================================================
# floorplan.tcl  Outline, macros, pins, taps and placement regions
# ============================================================================

source flow/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $flow_out/1_synth.v
link_design hrpd

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

# The outline was frozen at RTL freeze, where 2:1 at 54% of the synthesized
# area gave these sizes. They stay fixed, so that later RTL changes leave the
# floorplan as frozen.
set macro_area  0.0
set macros      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend macros $inst
  }
}

set row_height   0.270
set site_width   0.054
set core_width   243.540
set core_height  121.770

# A margin of whole rows and sites keeps the pins off the first row
set margin_x     [expr {20 * $site_width}]
set margin_y     [expr {4 * $row_height}]
set die_width    [expr {$core_width + 2 * $margin_x}]
set die_height   [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
design_settings

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
puts [format "floorplan: macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $macro_area $core_width $core_height $die_width $die_height]

# ============================================================================
# Macros
# ============================================================================

# Reference pairs stand west of the 10 um feedback pin gap, feedback pairs
# east of it. The west macro of each pair is mirrored so that the two pin
# edges face each other across a 12 um channel.
set channel      12.0
set pin_gap      10.0
set macro_width  [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set pair_width   [expr {2 * $macro_width + $channel}]

set by_name [dict create]
foreach inst $macros {
  if {![regexp {u_(ref|fb)([0-3])\.u_ram$} [$inst getName] -> group index]} {
    error "floorplan: macro [$inst getName] is neither a reference nor a feedback macro"
  }
  dict set by_name $group$index $inst
}

set middle     [expr {($core_x0 + $core_x1) / 2.0}]
set inner_west [expr {$middle - $pin_gap / 2.0 - $pair_width}]
set inner_east [expr {$middle + $pin_gap / 2.0}]
set outer_west [expr {($core_x0 + $inner_west - $pair_width) / 2.0}]
set outer_east [expr {($inner_east + $pair_width + $core_x1 - $pair_width) / 2.0}]
set pair_x     [dict create ref0 $outer_west ref2 $inner_west fb0 $inner_east fb2 $outer_east]

foreach {west east} {ref0 ref1 ref2 ref3 fb0 fb1 fb2 fb3} {
  set x [expr {$site_width * round([dict get $pair_x $west] / $site_width)}]
  place_macro -macro_name [[dict get $by_name $west] getName] \
    -location [list $x $core_y0] -orientation MY
  place_macro -macro_name [[dict get $by_name $east] getName] \
    -location [list [expr {$x + $macro_width + $channel}] $core_y0] -orientation R0
}

# ============================================================================
# Rows, halos and taps
# ============================================================================

# Rows stop one micron short of each macro, which keeps cells off its pins
set halo 1.0
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# ============================================================================
# Placement regions
# ============================================================================

# Group areas decide the band heights. Flops count at the scan flop's size.
proc placed_area {inst} {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[string match DFFHQN* [$master getName]]} {
    set area [expr {$area * 1.25}]
  }
  return [expr {$area / double($::dbu * $::dbu)}]
}

proc stage_of {name} {
  if {[regexp {(?:^|\.)st([0-9][0-9])_} $name -> stage]} {
    return [scan $stage %d]
  }
  return -1
}

# Cells go to one of four groups by their instance path
set groups [dict create forward {} estimation {} ring {} control {}]
set group_area [dict create forward 0.0 estimation 0.0 ring 0.0 control 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  switch -glob -- [$inst getName] {
    u_forward.*        { set group forward }
    u_est.*            { set group estimation }
    u_ring_node.*      -
    u_ring_regs.*      -
    u_ring_reset_sync* { set group ring }
    default            { set group control }
  }
  dict lappend groups $group $inst
  dict set group_area $group [expr {[dict get $group_area $group] + [placed_area $inst]}]
}
set forward_cells [dict get $groups forward]
set forward_area  [dict get $group_area forward]

# Each forward cell takes the earliest stage whose register it feeds, found
# by walking back from the register inputs through the logic in front of them
set stage [dict create]
set last_stage 0
foreach inst $forward_cells {
  set s [stage_of [$inst getName]]
  if {$s >= 0} {
    dict set stage $inst $s
    set last_stage [expr {max($last_stage, $s)}]
  }
}
set front [dict keys $stage]
while {[llength $front]} {
  set next {}
  foreach inst $front {
    set s [dict get $stage $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {![string match u_forward.* [$source getName]] || [stage_of [$source getName]] >= 0} {
          continue
        }
        if {![dict exists $stage $source] || [dict get $stage $source] > $s} {
          dict set stage $source $s
          lappend next $source
        }
      }
    }
  }
  set front $next
}

# Logic that feeds no register, such as constant ties, joins the last stage
set stage_area [dict create]
for {set s 0} {$s <= $last_stage} {incr s} {
  dict set stage_area $s 0.0
}
foreach inst $forward_cells {
  if {![dict exists $stage $inst]} {
    dict set stage $inst $last_stage
  }
  dict set stage_area [dict get $stage $inst] \
    [expr {[dict get $stage_area [dict get $stage $inst]] + [placed_area $inst]}]
}

# Every band is sized at the same density over the core left free by the
# macros. The forward band runs along the north edge, the ring takes its
# north-west corner, the control strip lies under it, and the estimation
# side fills the rest down to the south edge around the macros.
set macro_zone   [expr {$macro_height + $halo}]
set open_area    [expr {$core_width * $core_height - 8 * ($macro_width + 2 * $halo) * $macro_zone}]
set density      [expr {[tcl::mathop::+ {*}[dict values $group_area]] / $open_area}]

# The ring corner gets twice the area at the band density, because its
# registers feed the whole block from one corner, and at the common density
# global routing overflowed there (539 edges on M2 to M7)
set ring_density [expr {$density / 2.0}]
set forward_h    [expr {($forward_area + 2.0 * [dict get $group_area ring]) / $density / $core_width}]
set control_h    [expr {max(2.0, [dict get $group_area control] / $density / $core_width)}]
set forward_y0   [expr {$row_height * round(($core_y1 - $forward_h) / $row_height)}]
set estimate_y1  [expr {$row_height * round(($forward_y0 - $control_h) / $row_height)}]
set ring_x1      [expr {$site_width * round(($core_x0 + [dict get $group_area ring] / $ring_density / ($core_y1 - $forward_y0)) / $site_width)}]

# Regions are inclusive: their members must stay inside, and the repair
# buffers of the later stages, which join no group, may enter them
proc region {name boxes cells} {
  set region [odb::dbRegion_create $::block $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region \
      [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
      [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
}

# Forward stages in order from west to east, each column as wide as its area
set x $ring_x1
set forward_width [expr {$core_x1 - $ring_x1}]
for {set s 0} {$s <= $last_stage} {incr s} {
  set width [expr {$forward_width * [dict get $stage_area $s] / $forward_area}]
  set x1 [expr {$s == $last_stage ? $core_x1 : $site_width * round(($x + $width) / $site_width)}]
  set members {}
  foreach inst $forward_cells {
    if {[dict get $stage $inst] == $s} {
      lappend members $inst
    }
  }
  region [format forward_stage%02d $s] [list [list $x $forward_y0 $x1 $core_y1]] $members
  set x $x1
}

region ring       [list [list $core_x0 $forward_y0 $ring_x1 $core_y1]]     [dict get $groups ring]
region control    [list [list $core_x0 $estimate_y1 $core_x1 $forward_y0]] [dict get $groups control]
# The estimation side takes the rest of the core without a region, because
# placement inside a region does not see the macros and piles cells on them
puts [format "floorplan: forward band %.2f um with a %.2f um ring corner, control strip %.2f um, estimation %.2f um, density %.3f" \
  [expr {$core_y1 - $forward_y0}] [expr {$ring_x1 - $core_x0}] [expr {$forward_y0 - $estimate_y1}] \
  [expr {$estimate_y1 - $core_y0}] $density]

# ============================================================================
# Pins
# ============================================================================

proc port_names {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "floorplan: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Clock and core reset enter at the middle of the north edge
# Each pin sits on an M5 track. In run 14 clk stood off the track grid, the
# router reached it only through an off-grid patch (DRT-0421), and the ECO's
# reroute of the net left the port open.
proc on_track {layer_name x} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set best ""
  foreach track [$grid getGridX] {
    if {$best eq "" || abs($track - $x * $dbu) < abs($best - $x * $dbu)} {
      set best $track
    }
  }
  return [expr {$best / double($dbu)}]
}

set north_y [expr {$die_height - 0.5}]
place_pin -pin_name clk   -layer M5 -location [list [on_track M5 [expr {$middle - 1.0}]] $north_y] -pin_size {0.024 1.0}
place_pin -pin_name rst_n -layer M5 -location [list [on_track M5 [expr {$middle + 1.0}]] $north_y] -pin_size {0.024 1.0}

# West stream and east codes at the height of the forward band
set band [format "%.3f-%.3f" $forward_y0 $core_y1]
set_io_pin_constraint -region left:$band  -group -order -pin_names [concat [port_names s_axis_tdata*] s_axis_tvalid]
set_io_pin_constraint -region right:$band -group -order -pin_names [concat [port_names pa_code*] [port_names pa_phase*] pa_valid]

# Feedback pins in the gap between the reference and feedback pairs
set gap [format "%.3f-%.3f" [expr {$middle - $pin_gap / 2.0 + 1.0}] [expr {$middle + $pin_gap / 2.0 - 1.0}]]
set_io_pin_constraint -region bottom:$gap -group -order -pin_names [concat [port_names fb_i*] [port_names fb_q*]]

# Ring at the north-west corner, test pins along the rest of the north edge
set ring_span [format "%.3f-%.3f" [expr {$core_x0 + 2.0}] [expr {$core_x0 + 20.0}]]
set_io_pin_constraint -region top:$ring_span -group -order -pin_names \
  [concat ring_clk ring_rst_n [port_names ring_in_data*] ring_in_frame [port_names ring_out_data*] ring_out_frame scan_in\[15\] scan_out\[15\]]
set west_test [format "%.3f-%.3f" [expr {$core_x0 + 24.0}] [expr {$middle - 4.0}]]
set east_test [format "%.3f-%.3f" [expr {$middle + 4.0}] [expr {$core_x1 - 4.0}]]
set west_chains {}
set east_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  if {$chain < 8} {
    lappend west_chains scan_in\[$chain\] scan_out\[$chain\]
  } else {
    lappend east_chains scan_in\[$chain\] scan_out\[$chain\]
  }
}
set_io_pin_constraint -region top:$west_test -group -order -pin_names [concat scan_en test_mode $west_chains]
set_io_pin_constraint -region top:$east_test -group -order -pin_names $east_chains

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Tie cells
# ============================================================================

# Synthesis leaves one tie cell of each kind, and the single TIELO reached
# some 300 pins with a 4.3 ns slew in run 04, so each load gets its own
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

write_stage 2_1_floorplan
