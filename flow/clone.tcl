# ============================================================================
# clone.tcl  Clone high-fanout registers from placed timing
# ============================================================================

source flow/setup.tcl
read_stage 3_1_global_place
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A register is cloned when its loads span more than the span limit, or
# when it starts a failing path and has enough loads to be worth splitting.
# Its loads are then split into groups of at most max_loads by location,
# one copy for each group. With two copies only, the sequencer's shift
# select kept 51 loads behind one BUFx24 in run 12, whose routed delay the
# repair's estimate read far too low.
set min_fanout  16
set max_loads   24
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
    lappend candidates [list $slack [expr {$width + $height}] $flop $driver $net $loads]
  }
}

# ----------------------------------------------------------------------------
# Cloning
# ----------------------------------------------------------------------------

# Each cut splits a group along the longer side of its box, in proportion
# to the copies that each side takes. The number of copies follows the
# loads, so no copy drives more than max_loads, and every copy is placed at
# the middle of its own group.
proc middle_of {loads} {
  set xs [lmap iterm $loads {lindex [location $iterm] 0}]
  set ys [lmap iterm $loads {lindex [location $iterm] 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc split_loads {loads groups} {
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs [lmap iterm $loads {lindex [location $iterm] 0}]
  set ys [lmap iterm $loads {lindex [location $iterm] 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [location $a] $axis] - [lindex [location $b] $axis]}
  }} $axis] $loads]
  set first_groups [expr {$groups / 2}]
  set cut [expr {round([llength $sorted] * $first_groups / double($groups))}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $first_groups] \
                 [split_loads [lrange $sorted $cut end] [expr {$groups - $first_groups}]]]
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
puts $report [format "%-64s %6s %8s %8s %6s %9s" register loads span_um slack_ps copies max_loads]
set cloned 0
set copies 0
foreach candidate [lsort -real -index 0 $candidates] {
  if {$cloned >= $max_clones} {
    break
  }
  lassign $candidate slack span flop driver net loads
  set count [expr {max(2, ([llength $loads] + $max_loads - 1) / $max_loads)}]
  set groups [split_loads $loads $count]

  set name [$flop getName]
  lassign [middle_of [lindex $groups 0]] x y
  $flop setLocation $x $y
  if {$driver ne ""} {
    $driver setLocation $x $y
  }

  set index 1
  foreach group [lrange $groups 1 end] {
    set suffix [expr {$index == 1 ? "_clone" : "_clone$index"}]
    set clone [copy_of $flop $name$suffix]
    set clone_net [odb::dbNet_create $block [$net getName]$suffix]
    lassign [middle_of $group] x y
    if {$driver eq ""} {
      [$clone findITerm QN] connect $clone_net
    } else {
      set inner [odb::dbNet_create $block [[[$flop findITerm QN] getNet] getName]$suffix]
      [$clone findITerm QN] connect $inner
      set driver_clone [odb::dbInst_create $block [$driver getMaster] [$driver getName]$suffix]
      if {[set driver_group [$driver getGroup]] ne "NULL"} {
        $driver_group addInst $driver_clone
      }
      [$driver_clone findITerm A] connect $inner
      [$driver_clone findITerm Y] connect $clone_net
      $driver_clone setLocation $x $y
      $driver_clone setPlacementStatus PLACED
    }
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
  }

  set largest [tcl::mathfunc::max {*}[lmap group $groups {llength $group}]]
  puts $report [format "%-64s %6d %8.1f %8.1f %6d %9d" $name [llength $loads] [expr {$span / double($dbu)}] $slack [llength $groups] $largest]
  incr cloned
  incr copies [expr {[llength $groups] - 1}]
}
close $report
puts "clone: $cloned of [llength $candidates] candidate registers cloned, $copies copies added"

write_stage 3_2_clone
