# ============================================================================
# recover.tcl  Threshold-voltage power recovery on the closed database
# ============================================================================

source flow/backend_setup.tcl
read_stage 5_3_eco 1 0

set db    [ord::get_db]
set block [ord::get_db_block]
set start [clock seconds]

# The RVT cells join the database here. Every earlier stage builds with LVT
# and SLVT only.
set rvt_lib asap7sc7p5t_28_R_1x_220121a
if {[$db findLib $rvt_lib] eq "NULL"} {
  read_lef -library $platform/lef/$rvt_lib.lef
}

# ----------------------------------------------------------------------------
# Extracted timing and TT power before the swaps
# ----------------------------------------------------------------------------

# Extraction and the TT estimate run in sessions of their own, as in the ECO
proc extract {stage} {
  set ::env(EXTRACT_STAGE) $stage
  exec openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
}

# Internal, switching, leakage and total power in mW by group, from the
# report of flow/tt_power.tcl
proc tt_power {stage} {
  set ::env(TT_POWER_STAGE) $stage
  exec openroad -no_init -no_splash -exit flow/tt_power.tcl >@ stdout 2>@ stderr
  set in [open $::flow_out/${stage}_tt_power.rpt r]
  set text [read $in]
  close $in
  set groups [dict create]
  foreach {line group internal switching leakage total} [regexp -all -inline -line \
      {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$} $text] {
    dict set groups $group [lmap watts [list $internal $switching $leakage $total] {expr {$watts * 1e3}}]
  }
  if {![dict exists $groups Total] || [dict size $groups] < 5} {
    error "recover: no power groups read from $::flow_out/${stage}_tt_power.rpt"
  }
  return $groups
}

extract 5_3_eco
read_spef -corner ss $flow_out/5_3_eco.spef
read_spef -corner ff $flow_out/5_3_eco.spef
read_sdc constraints/flow.sdc
read_spef -corner ss $flow_out/5_3_eco.spef
read_spef -corner ff $flow_out/5_3_eco.spef
set power_before [tt_power 5_3_eco]

proc corner_slacks {} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
  set hold  [sta::time_sta_ui [tcl::mathfunc::min \
    [sta::worst_slack_scene [sta::find_scene ss] min] \
    [sta::worst_slack_scene [sta::find_scene ff] min]]]
  return [list $setup $hold]
}

# Slew and capacitance only, as in the ECO
proc electrical_violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Registers whose clock arrival the port constraints take as the mean
set references_before {}
foreach clock {clk ring_clk} {
  set options [at_mean_arrival $clock]
  if {[dict exists $options -reference_pin]} {
    lappend references_before [get_full_name [dict get $options -reference_pin]]
  } else {
    lappend references_before none
  }
}

report_corners "recover before"
lassign [corner_slacks] setup_before hold_before
lassign [electrical_violations] slew_before cap_before
set ss_ff_before [list \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
puts "recover before: $slew_before slew and $cap_before capacitance violations"

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

# A swap keeps every wire, so each path is timed on the extraction that
# sign-off repeats. The margins are still those of a path whose nets could
# be routed again: the gap from global routes to extraction measured on
# run 10 at its 95th percentile (setup +5.6 ps, hold +7.3 ps), rounded up.
set setup_margin 6.0
set hold_margin  7.5

# ----------------------------------------------------------------------------
# Cells by threshold
# ----------------------------------------------------------------------------

proc threshold_counts {} {
  set counts [dict create SLVT 0 LVT 0 RVT 0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    switch -regexp -- [$master getName] {
      {_ASAP7_75t_SL$} { dict incr counts SLVT }
      {_ASAP7_75t_L$}  { dict incr counts LVT }
      {_ASAP7_75t_R$}  { dict incr counts RVT }
    }
  }
  return $counts
}

set counts_before [threshold_counts]

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# Slower threshold of each master, SLVT to LVT to RVT
proc slower_name {name} {
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower]} {
    return $slower
  }
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
    return $slower
  }
  return ""
}

# Size, pins and routing obstructions of a master. The threshold implants
# are obstructions on layers that are neither routing nor cut, and are left
# out.
proc footprint {master} {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shape [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
  }
  set blocked {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] in {ROUTING CUT}} {
      lappend blocked [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lappend shape [lsort $blocked]
  return $shape
}

# The slower master that can replace a master in place, or "" where the
# kit has none with the same footprint and a Liberty cell at both corners
set swap_targets [dict create]
set footprint_misses {}
proc swap_target {name} {
  global db swap_targets footprint_misses
  if {![dict exists $swap_targets $name]} {
    set target [slower_name $name]
    if {$target ne ""} {
      set master [$db findMaster $target]
      if {$master eq "NULL" || [llength [get_lib_cells -quiet */$target]] != 2} {
        set target ""
      } elseif {[footprint [$db findMaster $name]] ne [footprint $master]} {
        lappend footprint_misses "$name $target"
        set target ""
      }
    }
    dict set swap_targets $name $target
  }
  return [dict get $swap_targets $name]
}

proc signal_pins {inst} {
  set pins {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[get_property $pin direction] in {input output}} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

# Clock tree cells and gates, macros, physical cells and dont-touch
# instances keep their masters, and so do the flops. A flop's clock pin
# capacitance moves the clock arrivals, and with them the register that the
# port constraints take as the mean arrival, which is chosen when the SDC is
# read. In a trial with swapped flops a fresh session chose another register
# and read hold at the west stream 13.4 ps lower at FF. Flops stay LVT in the
# plan as well, and the synchronizers need their resolution time.
set candidates {}
set excluded [dict create]
set original [dict create]
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master  [$db_inst getMaster]
  set name    [$master getName]
  if {[$master isBlock]} {
    dict incr excluded macro
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {^ICG} $name]} {
    dict incr excluded "clock gate"
    continue
  }
  if {[$db_inst isDoNotTouch]} {
    dict incr excluded "dont touch"
    continue
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    dict incr excluded flop
    continue
  }
  set pins [signal_pins $inst]
  set clock 0
  foreach pin $pins {
    if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]]} {
      set clock 1
    }
  }
  if {$clock} {
    dict incr excluded "clock tree"
    continue
  }
  dict set original [get_full_name $inst] $name
  if {[swap_target $name] eq ""} {
    dict incr excluded "no slower threshold"
    continue
  }
  lappend candidates [list $inst $pins]
}
set candidate_count [llength $candidates]
puts "recover: $candidate_count candidates; excluded: $excluded"
if {[llength $footprint_misses]} {
  puts "recover: footprints differ, not swapped: $footprint_misses"
}

# ----------------------------------------------------------------------------
# Slack through a cell
# ----------------------------------------------------------------------------

# Worst setup and hold slack over the signal pins, the worst path through
# the cell. An unconstrained cell reads 1e30.
proc worst_slack {pins property} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap {inst name} {
  [sta::sta_to_db_inst $inst] swapMaster [$::db findMaster $name]
}

proc master_name {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] getName]
}

proc undo {entries} {
  foreach entry $entries {
    lassign $entry inst pins from
    swap $inst $from
  }
}

# ----------------------------------------------------------------------------
# Checks after a group of swaps
# ----------------------------------------------------------------------------

# Swaps that leave a cell below a margin are taken back, half of them at a
# time from the cell with the least slack before its swap, until no cell is
# below. Taking all of them back at once would also undo the cells of a
# failing path that it could keep. The hold floor of a cell is the margin,
# or its own hold slack before the swap where that is already lower.
proc take_back_timing {swapped} {
  set back {}
  while {1} {
    set failed {}
    set passed {}
    foreach entry $swapped {
      lassign $entry inst pins from floor
      if {[worst_slack $pins slack_max] < $::setup_margin || [worst_slack $pins slack_min] < $floor} {
        lappend failed $entry
      } else {
        lappend passed $entry
      }
    }
    if {![llength $failed]} {
      break
    }
    set failed [lsort -real -index 4 $failed]
    set half [expr {([llength $failed] + 1) / 2}]
    undo [lrange $failed 0 $half-1]
    lappend back {*}[lrange $failed 0 $half-1]
    set swapped [concat $passed [lrange $failed $half end]]
  }
  return [list $swapped $back]
}

# Pins over the slew or capacitance limit, from the checker's own report
proc electrical_pins {} {
  set pins {}
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators -digits 1
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
  }
  set counted [tcl::mathop::+ {*}[electrical_violations]]
  if {[llength $pins] != $counted} {
    error "recover: [llength $pins] slew and capacitance violations read from the report, $counted counted"
  }
  return $pins
}

# A new slew or capacitance violation takes back the swap of its net's
# driver and of the drivers of that driver's inputs, whose slew it passes on
proc take_back_electrical {swapped} {
  set back {}
  while {[tcl::mathop::+ {*}[electrical_violations]] > $::slew_before + $::cap_before} {
    set by_name [dict create]
    foreach entry $swapped {
      dict set by_name [get_full_name [lindex $entry 0]] $entry
    }
    set suspects {}
    foreach name [electrical_pins] {
      set net [get_nets -quiet -of_objects [sta::find_pin $name]]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set inst [get_cells -of_objects $driver]
        lappend suspects [get_full_name $inst]
        foreach input [get_pins -quiet -of_objects $inst -filter "direction==input"] {
          set input_net [get_nets -quiet -of_objects $input]
          foreach before [get_pins -quiet -of_objects $input_net -filter "direction==output"] {
            lappend suspects [get_full_name [get_cells -of_objects $before]]
          }
        }
      }
    }
    set failed {}
    foreach name [lsort -unique $suspects] {
      if {[dict exists $by_name $name]} {
        lappend failed [dict get $by_name $name]
        dict unset by_name $name
      }
    }
    if {![llength $failed]} {
      error "recover: slew and capacitance violations [electrical_violations] that no swap of this step explains"
    }
    undo $failed
    lappend back {*}$failed
    set swapped [dict values $by_name]
  }
  return [list $swapped $back]
}

# Instances of the worst path, from the timer's own report, with the loads
# of its nets, clock nets included, and the drivers of its side inputs. A
# swapped load moves a net's delay by its pin capacitance, and a slower side
# input raises the output slew, which the timer takes as the worst over all
# inputs of a cell.
proc neighbours {pin} {
  set names {}
  foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    lappend names [get_full_name [get_cells -of_objects $other]]
  }
  return $names
}

proc path_instances {delay} {
  set endpoint [[sta::worst_slack_vertex $delay] pin]
  sta::redirect_string_begin
  report_checks -path_delay $delay -to $endpoint -digits 1
  set text [sta::redirect_string_end]
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*[-0-9.]+\s+[-0-9.]+\s+[\^v]\s+(\S+)/[^/\s]+\s+\(\S+\)\s*$} $text] {
    set inst [sta::find_instance $name]
    if {$inst eq "NULL"} {
      error "recover: instance $name of the worst $delay path not found"
    }
    lappend names $name
    foreach pin [get_pins -quiet -of_objects $inst] {
      lappend names {*}[neighbours $pin]
    }
  }
  return [lsort -unique $names]
}

# Setup and hold may not end below the lower of their margin and the
# figure before the swaps. Swaps on and beside the worst path are taken back
# until both hold. Slew passed on from cells further away can still move a
# path that touches no swapped cell, by 0.08 ps in a trial on the global
# routes, so such a path may stand up to the tolerance below its floor, and
# the report gives by how much.
set floor_tolerance 0.5
set floor_misses [dict create]

# The timer's incremental worst slack can go stale after thousands of swaps.
# In a trial it read -499.0 ps at a scan input whose path report gave
# +813.6 ps, and a full update restored it. The floors are therefore judged
# after a full update.
proc full_update {} {
  sta::find_timing_cmd 1
}

proc restore_floors {moved_name} {
  upvar 1 $moved_name moved
  set back {}
  set floors [list max 0 [expr {min($::setup_before, $::setup_margin)}] min 1 [expr {min($::hold_before, $::hold_margin)}]]
  full_update
  foreach {delay index floor} $floors {
    while {[set slack [lindex [corner_slacks] $index]] < $floor} {
      set failed {}
      foreach name [path_instances $delay] {
        if {[dict exists $moved $name]} {
          lappend failed [dict get $moved $name]
          dict unset moved $name
        }
      }
      if {![llength $failed]} {
        if {$slack < $floor - $::floor_tolerance} {
          error [format "recover: worst %s path at %.2f ps, below its floor of %.2f ps, touches no swapped cell" \
            $delay $slack $floor]
        }
        dict set ::floor_misses $delay [format %.2f [expr {$floor - $slack}]]
        break
      }
      undo $failed
      lappend back {*}$failed
      full_update
    }
  }
  return $back
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Each round swaps every candidate whose setup slack reaches the round's
# threshold, one threshold step per cell, and checks the group. A cell taken
# back stays a candidate for the rounds below. The second pass takes the
# cells that left SLVT on to RVT.
set thresholds [list 300 150 80 40 20 $setup_margin]

set first_floors [dict create]
proc swap_all {entries} {
  set before [lmap entry $entries {
    set pins [lindex $entry 1]
    list [worst_slack $pins slack_max] [worst_slack $pins slack_min]
  }]
  set swapped {}
  foreach entry $entries slacks $before {
    lassign $entry inst pins
    lassign $slacks setup hold
    set from [master_name $inst]
    set floor [expr {min($::hold_margin, $hold)}]
    set name [get_full_name $inst]
    if {![dict exists $::first_floors $name]} {
      dict set ::first_floors $name [list $inst $pins $floor]
    }
    swap $inst [swap_target $from]
    lappend swapped [list $inst $pins $from $floor $setup]
  }
  return $swapped
}

proc progress {label} {
  lassign [corner_slacks] setup hold
  puts [format "recover: %s; setup %.1f ps, hold %.1f ps, %d s" $label $setup $hold [expr {[clock seconds] - $::start}]]
}

set refused {}
for {set pass 1} {$pass <= 2} {incr pass} {
  set moved [dict create]
  set pending $candidates
  foreach threshold $thresholds {
    set selected {}
    set rest {}
    foreach entry $pending {
      if {[worst_slack [lindex $entry 1] slack_max] >= $threshold} {
        lappend selected $entry
      } else {
        lappend rest $entry
      }
    }
    lassign [take_back_timing [swap_all $selected]] swapped timing_back
    lassign [take_back_electrical $swapped] swapped electrical_back
    foreach entry $swapped {
      dict set moved [get_full_name [lindex $entry 0]] $entry
    }
    set floor_back [restore_floors moved]
    set pending $rest
    foreach entry [concat $timing_back $electrical_back $floor_back] {
      lappend pending [lrange $entry 0 1]
    }
    progress [format "pass %d, threshold %5.1f ps: %5d swapped, %5d kept, taken back %d for timing, %d electrical, %d floor" \
      $pass $threshold [llength $selected] [expr {[llength $selected] - [llength $timing_back] - [llength $electrical_back] - [llength $floor_back]}] \
      [llength $timing_back] [llength $electrical_back] [llength $floor_back]]
  }
  lappend refused [llength $pending]

  set candidates {}
  dict for {name entry} $moved {
    if {[swap_target [master_name [lindex $entry 0]]] ne ""} {
      lappend candidates [lrange $entry 0 1]
    }
  }
  if {![llength $candidates]} {
    break
  }
}

# ----------------------------------------------------------------------------
# Final check
# ----------------------------------------------------------------------------

# Every cell that ends on a slower threshold is checked again against its
# margins after a full update, and goes back to its own master where it
# misses one
set final_back 0
while {1} {
  full_update
  set failed {}
  dict for {name entry} $first_floors {
    lassign $entry inst pins floor
    if {[master_name $inst] eq [dict get $original $name]} {
      continue
    }
    if {[worst_slack $pins slack_max] < $setup_margin || [worst_slack $pins slack_min] < $floor} {
      lappend failed $name
    }
  }
  if {![llength $failed]} {
    break
  }
  foreach name $failed {
    swap [lindex [dict get $first_floors $name] 0] [dict get $original $name]
  }
  incr final_back [llength $failed]
}
progress "final check: $final_back cells back to their own master"

report_corners "recover after swaps"
lassign [corner_slacks] setup_view hold_view
set ss_ff_view [list \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
set minutes [expr {([clock seconds] - $start) / 60.0}]
write_stage 5_4_recover

# ----------------------------------------------------------------------------
# Check in a session of its own and TT power after the swaps
# ----------------------------------------------------------------------------

# The port constraints choose their reference registers when the SDC is
# read, and the incremental figures of this session can go stale, so the
# written database is judged afresh on its own extraction. The swaps move
# no wire, so that extraction must read what the view read.
set limits [open $flow_out/5_4_recover.limits w]
puts $limits [list \
  setup_margin      $setup_margin \
  hold_margin       $hold_margin \
  tolerance         $floor_tolerance \
  setup_before      $setup_before \
  hold_before       $hold_before \
  electrical_before [expr {$slew_before + $cap_before}] \
  references        $references_before \
  setup_view        $setup_view \
  hold_view         $hold_view]
close $limits

extract 5_4_recover
set ::env(RECOVER_CHECK_STAGE) 5_4_recover
exec openroad -no_init -no_splash -exit flow/recover_check.tcl >@ stdout 2>@ stderr
set in [open $flow_out/5_4_recover.figures r]
set figures [read $in]
close $in
set power_after [tt_power 5_4_recover]

# ============================================================================
# Report
# ============================================================================

set pairs [dict create]
dict for {name from} $original {
  set to [master_name [sta::find_instance $name]]
  if {$to ne $from} {
    dict incr pairs "$from $to"
  }
}
set counts_after [threshold_counts]
set swapped_total [tcl::mathop::+ 0 {*}[dict values $pairs]]

set report [open $flow_out/recover.rpt w]
puts $report "Threshold-voltage recovery, 5_3_eco to 5_4_recover"
puts $report [format "Margins: setup %.1f ps, hold %.1f ps; %d candidates, %d swapped, database written after %.1f min" \
  $setup_margin $hold_margin $candidate_count $swapped_total $minutes]
puts $report "Kept for a reason of their own: $excluded"
puts $report "Cells refused a slower threshold, by pass: $refused; taken back in the final check: $final_back"
puts $report "Reference registers of the port constraints, unchanged: [dict get $figures references]"
puts $report "Floors missed within their tolerance (ps): [expr {[dict size $floor_misses] ? $floor_misses : "none"}]"
puts $report "Downsizing: none. A smaller drive changes the footprint and needs legalization and"
puts $report "an incremental route, which are left to the stages before routing."

puts $report "\nCells by threshold"
puts $report [format "  %-6s %8s %8s" Vt Before After]
foreach vt {SLVT LVT RVT} {
  puts $report [format "  %-6s %8d %8d" $vt [dict get $counts_before $vt] [dict get $counts_after $vt]]
}
set total [tcl::mathop::+ {*}[dict values $counts_after]]
puts $report [format "  SLVT share %.1f%% before, %.1f%% after, of %d cells" \
  [expr {100.0 * [dict get $counts_before SLVT] / $total}] [expr {100.0 * [dict get $counts_after SLVT] / $total}] $total]

puts $report "\nSwaps by master"
foreach {pair number} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
  puts $report [format "  %-28s %-28s %6d" {*}$pair $number]
}

puts $report "\nTiming (ps); the view is the extraction of 5_3_eco after the swaps"
puts $report [format "  %-26s %9s %9s %9s" Figure Before View Extracted]
puts $report [format "  %-26s %9.1f %9.1f %9.1f" "Setup WNS at SS" [lindex $ss_ff_before 0] [lindex $ss_ff_view 0] [dict get $figures setup_ss]]
puts $report [format "  %-26s %9.1f %9.1f %9.1f" "Hold WNS at FF" [lindex $ss_ff_before 1] [lindex $ss_ff_view 1] [dict get $figures hold_ff]]
puts $report [format "  %-26s %9.1f %9.1f %9.1f" "Hold WNS at SS and FF" $hold_before $hold_view [dict get $figures hold]]
puts $report [format "  %-26s %9d %9s %9d" "Slew violations" $slew_before .. [dict get $figures slew]]
puts $report [format "  %-26s %9d %9s %9d" "Capacitance violations" $cap_before .. [dict get $figures capacitance]]

puts $report "\nPower at TT (mW), an estimate with the timer's default activity, not the workload's"
puts $report [format "  %-14s %10s %10s %10s %10s %10s %10s" Group "Leakage" "" "" "Total" "" ""]
puts $report [format "  %-14s %10s %10s %10s %10s %10s %10s" "" Before After Change Before After Change]
foreach group {Sequential Combinational Clock Macro Total} {
  lassign [dict get $power_before $group] - - leakage_before total_before
  lassign [dict get $power_after $group]  - - leakage_after  total_after
  puts $report [format "  %-14s %10.4f %10.4f %+10.4f %10.3f %10.3f %+10.3f" $group \
    $leakage_before $leakage_after [expr {$leakage_after - $leakage_before}] \
    $total_before $total_after [expr {$total_after - $total_before}]]
}
close $report

puts [format "recover: %d cells swapped, database written after %.1f min; setup %.1f ps, hold %.1f ps extracted; TT total %.3f mW to %.3f mW" \
  $swapped_total $minutes [dict get $figures setup] [dict get $figures hold] [lindex [dict get $power_before Total] 3] [lindex [dict get $power_after Total] 3]]
puts "recover: report in $flow_out/recover.rpt"
