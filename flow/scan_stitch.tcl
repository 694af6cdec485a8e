# ============================================================================
# scan_stitch.tcl  Stitch the scan chains by placed location
# ============================================================================

source flow/setup.tcl
read_stage 3_2_clone

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

# Clock nets are followed back through clock gates and buffers to a port
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        if {[set input [$driver findITerm $pin]] ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port [[$inst findITerm CLK] getNet]] {
    clk      { lappend core_flops [list $inst {*}[centre $inst]] }
    ring_clk { lappend ring_flops [list $inst {*}[centre $inst]] }
    default  { error "scan_stitch: [$inst getName] is clocked by neither clk nor ring_clk" }
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A chain enters from the north edge, runs south through the west half of
# its strip and returns north through the east half to its scan output
proc strip_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up   [lsort -integer -index 2 [lrange $by_x $half end]]
  return [lmap flop [concat $down $up] {lindex $flop 0}]
}

set core_chains 15
set by_x [lsort -integer -index 1 $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $by_x] / $core_chains}]
  set last  [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
  lappend chains [strip_order [lrange $by_x $first $last]]
}
lappend chains [strip_order $ring_flops]

# A chain must not end on a synchronizer's first stage, whose output would
# then reach a port through no second flop
set ordered {}
foreach chain $chains {
  if {[string match *first_stage* [[lindex $chain end] getName]]} {
    set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
  }
  if {[string match *first_stage* [[lindex $chain end] getName]]} {
    error "scan_stitch: chain ends on a synchronizer first stage"
  }
  lappend ordered $chain
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low, so each one leaves its tie first
proc attach_output {name net} {
  set bterm [$::block findBTerm $name]
  if {[$bterm getNet] ne "NULL"} {
    $bterm disconnect
  }
  $bterm connect $net
}

set chain_file [open $flow_out/scan_chains.txt w]
puts $chain_file "# chain clock scan_in scan_out length, then one flop a line from scan_in"
set index 0
foreach chain $ordered {
  set clock [expr {$index < $core_chains ? "clk" : "ring_clk"}]
  set previous [port_net scan_in\[$index\]]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $previous
    }
  }
  attach_output scan_out\[$index\] $previous

  puts $chain_file "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $chain]"
  foreach flop $chain {
    puts $chain_file [$flop getName]
  }
  puts "scan_stitch: chain $index on $clock, [llength $chain] flops"
  incr index
}
close $chain_file

# The tie cell that drove the scan outputs goes if nothing else uses it
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
    }
  }
}

write_stage 3_3_scan_stitch
