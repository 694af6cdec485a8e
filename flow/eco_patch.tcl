# ============================================================================
# eco_patch.tcl  Last fixes on the routed database, by hand-named pins
# ============================================================================

source flow/backend_setup.tcl
read_stage 5_3_eco

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold delay on named pins
# ----------------------------------------------------------------------------

# Sign-off reads these pins below zero hold at FF where the ECO's own view,
# with the flow's port references, read them above its margin. Each gets one
# BUFx2 ahead of the pin, placed at the pin's register.
set hold_pins {
  u_forward.u_axis_in.st00_phase5[4]_reg/D
  u_forward.u_axis_in.st00_phase3[2]_reg/D
  u_forward.u_trim_mult.st15_product_slice1[7][15]_reg/SI
}
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set reroute {}
set index 0
foreach name $hold_pins {
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    error "eco_patch: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $delay_master eco_patch_hold_$index]
  set new_net [odb::dbNet_create $block eco_patch_hold_net_$index]
  $iterm disconnect
  $iterm connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend reroute $net $new_net
  incr index
}
puts "eco_patch: $index hold buffers inserted"

# ----------------------------------------------------------------------------
# Legalization of the new cells only
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_patch_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# ----------------------------------------------------------------------------
# Nets routed again
# ----------------------------------------------------------------------------

# The clock port's net is routed again from its port, which the ECO's
# incremental route left unconnected (run 14)
lappend reroute [$block findNet clk]
foreach inst [$block getInsts] {
  if {[string match eco_patch_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend reroute [$iterm getNet]
      }
    }
  }
}
foreach net [lsort -unique $reroute] {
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
puts "eco_patch: $unrouted signal nets without wires"

set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
pin_access
global_route -congestion_iterations 100 -congestion_report_file $flow_out/5_3_patch_congestion.rpt
detailed_route -output_drc $flow_out/5_3_patch_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "eco_patch: $violations DRC violations after routing"
if {$violations} {
  error "eco_patch: $violations DRC violations after routing"
}

set clk [$block findNet clk]
if {[$clk getWire] eq "NULL"} {
  error "eco_patch: clk has no wire"
}
write_stage 5_3_eco
