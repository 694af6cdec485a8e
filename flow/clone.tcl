# ============================================================================
# clone.tcl  Clone high-fanout registers from placed timing
# ============================================================================

source flow/setup.tcl
read_stage 3_1_global_place
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A register is cloned when its loads span more than the span limit, or
# when it starts a failing path and has enough loads to be worth splitting
set min_fanout  16
set span_limit  [expr {40.0 * $dbu}]
set max_clones  400

# ----------------------------------------------------------------------------
# Candidate registers
# ----------------------------------------------------------------------------

# The flop's QN often feeds one inverter, whose net carries the fanout. The
# flop and that inverter are then cloned together.
proc distribution {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set driver {}
  if {[llength $loads] == 1 && [regexp {^(INV|BUF)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set driver [[lindex $loads 0] getInst]
    set net [[$driver findITerm Y] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }
  return [list $driver $net $loads]
}

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set candidates {}
foreach flop [$block getInsts] {
  if {![string match SDFH* [[$flop getMaster] getName]]} {
    continue
  }

  # A synchronizer's first stage must feed one register only, so neither of
  # its stages is cloned (run 04 cloned the write request's second stage)
  if {[string match *sync.* [$flop getName]]} {
    continue
  }
  lassign [distribution $flop] driver net loads
  if {[llength $loads] < $min_fanout} {
    continue
  }
  set xs [lmap iterm $loads {lindex [location $iterm] 0}]
  set ys [lmap iterm $loads {lindex [location $iterm] 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set slack  [get_property [get_pins [$flop getName]/QN] slack_max]
  if {$width + $height > $span_limit || $slack < 0} {
    lappend candidates [list $slack [expr {$width + $height}] $flop $driver $net $loads [expr {$width >= $height}]]
  }
}

# ----------------------------------------------------------------------------
# Cloning
# ----------------------------------------------------------------------------

# Loads are split at their median along the longer side of their box. The
# original moves to the middle of one half and the clone to the other.
proc middle_of {loads} {
  set xs [lmap iterm $loads {lindex [location $iterm] 0}]
  set ys [lmap iterm $loads {lindex [location $iterm] 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc copy_of {inst name} {
  set copy [odb::dbInst_create $::block [$inst getMaster] $name]
  if {[set group [$inst getGroup]] ne "NULL"} {
    $group addInst $copy
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  return $copy
}

set report [open $flow_out/clone.rpt w]
puts $report [format "%-64s %6s %8s %8s" register loads span_um slack_ps]
set cloned 0
foreach candidate [lsort -real -index 0 $candidates] {
  if {$cloned >= $max_clones} {
    break
  }
  lassign $candidate slack span flop driver net loads wide
  set axis [expr {$wide ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [location $a] $axis] - [lindex [location $b] $axis]}
  }} $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  set kept  [lrange $sorted 0 [expr {$half - 1}]]
  set moved [lrange $sorted $half end]

  set name  [$flop getName]
  set clone [copy_of $flop ${name}_clone]
  set clone_net [odb::dbNet_create $block [$net getName]_clone]
  if {$driver eq ""} {
    [$clone findITerm QN] connect $clone_net
  } else {
    set inner [odb::dbNet_create $block [[[$flop findITerm QN] getNet] getName]_clone]
    [$clone findITerm QN] connect $inner
    set driver_clone [odb::dbInst_create $block [$driver getMaster] [$driver getName]_clone]
    if {[set group [$driver getGroup]] ne "NULL"} {
      $group addInst $driver_clone
    }
    [$driver_clone findITerm A] connect $inner
    [$driver_clone findITerm Y] connect $clone_net
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $clone_net
  }

  lassign [middle_of $kept] x y
  $flop setLocation $x $y
  lassign [middle_of $moved] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  if {$driver ne ""} {
    $driver_clone setLocation $x $y
    $driver_clone setPlacementStatus PLACED
  }
  puts $report [format "%-64s %6d %8.1f %8.1f" $name [llength $loads] [expr {$span / double($dbu)}] $slack]
  incr cloned
}
close $report
puts "clone: $cloned of [llength $candidates] candidate registers cloned"

write_stage 3_2_clone
