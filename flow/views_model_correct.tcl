#!/usr/bin/env tclsh
# ============================================================================
# views_model_correct.tcl  Timing models fitted to flat sign-off timing
# ============================================================================

set flow_out  $::env(FLOW_OUT)
set views_out $::env(VIEWS_OUT)
set mode      $::env(VIEW_MODE)
set corner    $::env(VIEW_CORNER)
set name      hrpd_${mode}_$corner
set model_out $flow_out/views_model
set script    flow/views_model_correct.tcl

proc fail {message} {
  puts "views_model_correct: FAIL, $message"
  exit 1
}

proc read_text {file} {
  if {![file readable $file]} {
    fail "$file is missing"
  }
  set input [open $file]
  set text [read $input]
  close $input
  return $text
}

# ----------------------------------------------------------------------------
# Derates and clocks of the hand-off constraints
# ----------------------------------------------------------------------------

set derates {}
set clocks {}
foreach line [split [read_text $views_out/hrpd_$mode.sdc] \n] {
  if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side value]} {
    dict lappend derates $side $value
  }
  if {[regexp {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
    dict set clocks $port $clock
  }
}
foreach side {early late} {
  if {![dict exists $derates $side] || [llength [dict get $derates $side]] != 1} {
    fail "hrpd_$mode.sdc sets no single global $side derate"
  }
}
set early_derate [dict get $derates early]
set late_derate  [dict get $derates late]
if {![dict size $clocks]} {
  fail "hrpd_$mode.sdc creates no clock on a port"
}

# ----------------------------------------------------------------------------
# Arc slacks, flat and at the wrapper on the tool's model
# ----------------------------------------------------------------------------

proc read_arcs {file} {
  set arcs {}
  foreach line [split [string trimright [read_text $file] \n] \n] {
    if {![regexp {^(\S+)\s+(input|output)\s+(\S+)\s+(rise|fall)\s+(max|min)\s+(-?[0-9.]+)\s+(-|-?[0-9.]+)$} \
          $line -> port direction clock transition side slack delay]} {
      fail "unparsed line in $file: $line"
    }
    dict set arcs [list $port $clock $transition $side] [list $direction $slack $delay]
  }
  if {![dict size $arcs]} {
    fail "$file holds no arc"
  }
  return $arcs
}

set flat    [read_arcs $model_out/$name.flat_arcs.tsv]
set wrapper [read_arcs $model_out/$name.wrapper_arcs.tsv]
set used    {}

# A flat path without a clock at its far end has no arc of its own. Where
# it is the port's worst for its transition and side, it is given to the
# tightest arc of that port, which then covers it at the port.
set folds {}
dict for {key figures} $flat {
  lassign $key port clock transition side
  if {$clock ne "-"} {
    continue
  }
  set slack [lindex $figures 1]
  set tightest ""
  dict for {other other_figures} $flat {
    lassign $other other_port other_clock other_transition other_side
    if {$other_port eq $port && $other_clock ne "-" && $other_transition eq $transition && $other_side eq $side
        && ($tightest eq "" || [lindex $other_figures 1] < [lindex [dict get $flat $tightest] 1])} {
      set tightest $other
    }
  }
  if {$tightest eq ""} {
    fail "$port has an unclocked flat path ($transition, $side) and no arc to carry it"
  }
  dict unset flat $key
  if {$slack < [lindex [dict get $flat $tightest] 1]} {
    dict set flat $tightest [lreplace [dict get $flat $tightest] 1 1 $slack]
    lappend folds [format "%s %s %s from %s, %.1f ps" $port $transition $side [lindex $tightest 1] $slack]
  }
}

# Slack of the tool's model less flat slack, which the arc must lose, and
# the arc delay where the wrapper measured one
proc gap {pin clock transition side} {
  set key [list $pin $clock $transition $side]
  foreach table {flat wrapper} {
    if {![dict exists [set ::$table] $key]} {
      fail "$pin has an arc from $clock ($transition, $side) without $table timing"
    }
  }
  dict set ::used $key 1
  lassign [dict get $::flat $key] - flat_slack
  lassign [dict get $::wrapper $key] - wrapper_slack delay
  set gap [expr {$wrapper_slack - $flat_slack}]
  regsub {\[\d+\]$} $pin {} group
  set side_name [expr {$side eq "max" ? "setup" : "hold"}]
  set record [list $group $side_name]
  if {![dict exists $::gaps $record] || $gap > [lindex [dict get $::gaps $record] 0]} {
    dict set ::gaps $record [list $gap $pin $transition]
  }
  return [list $gap $delay]
}
set gaps {}

# ----------------------------------------------------------------------------
# Arc correction
# ----------------------------------------------------------------------------

# A constraint moves by the gap. A clock-to-output table is scaled by the
# derate of its side about the delay that the wrapper read at its port
# load, where it then meets flat timing exactly, so that the load-dependent
# part of the arc is derated as flat timing derates the output stage.
proc values_line {line formula} {
  if {![regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent values]} {
    fail "unparsed table in the model: [string trim $line]"
  }
  set fitted [lmap value [split $values ,] { format %.5f [apply [list v $formula] [string trim $value]] }]
  return "${indent}values(\"[join $fitted ,]\");"
}

proc correct_group {pin group} {
  set related ""
  set type ""
  foreach line $group {
    regexp {related_pin : "(\S+)";} $line -> related
    regexp {timing_type : (\S+);} $line -> type
  }
  switch -- $type {
    min_clock_tree_path - max_clock_tree_path {
      return [list $group $group]
    }
    setup_rising { set side max }
    hold_rising  { set side min }
    rising_edge  { set side both }
    default {
      fail "$pin has a $type arc, which the correction does not cover"
    }
  }
  if {![dict exists $::clocks $related]} {
    fail "$pin is related to $related, which carries no clock"
  }
  set clock [dict get $::clocks $related]

  set late {}
  set early {}
  set transition ""
  foreach line $group {
    if {[regexp {^\s*(\w+)\([^)]*\) \{$} $line -> table]} {
      set tables {cell_rise rise cell_fall fall rise_constraint rise fall_constraint fall}
      set transition [expr {[dict exists $tables $table] ? [dict get $tables $table] : ""}]
    }
    if {$transition eq "" || ![string match *values(* $line]} {
      lappend late $line
      lappend early $line
      continue
    }
    if {$side ne "both"} {
      set gap [lindex [gap $pin $clock $transition $side] 0]
      set line [values_line $line "expr {\$v + $gap}"]
      lappend late $line
      lappend early $line
      continue
    }
    foreach arc {max min} derate [list $::late_derate $::early_derate] sign {1 -1} {
      lassign [gap $pin $clock $transition $arc] gap delay
      if {$delay eq "-"} {
        fail "the wrapper gives no arc delay at $pin ($transition, $arc)"
      }
      set offset [expr {$delay + $sign * $gap - $derate * $delay}]
      set fitted($arc) [values_line $line "expr {$derate * \$v + $offset}"]
    }
    lappend late $fitted(max)
    lappend early $fitted(min)
  }
  return [list $late $early]
}

# ----------------------------------------------------------------------------
# Late and early models
# ----------------------------------------------------------------------------

set lines [split [string trimright [read_text $model_out/$name.raw.lib] \n] \n]
set late {}
set early {}
set pin ""
set groups 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {![regexp {^\s*timing\(\) \{$} $line]} {
    lappend late $line
    lappend early $line
    continue
  }
  set group [list $line]
  set depth 1
  while {$depth > 0} {
    incr index
    if {$index >= [llength $lines]} {
      fail "$name.raw.lib ends inside a timing group of $pin"
    }
    set line [lindex $lines $index]
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  }
  lassign [correct_group $pin $group] late_group early_group
  lappend late {*}$late_group
  lappend early {*}$early_group
  incr groups
}

set missing [lmap key [dict keys $flat] { if {[dict exists $used $key]} continue; set key }]
if {[llength $missing]} {
  fail "[llength $missing] arcs of flat timing have none in the model, first [lindex $missing 0]"
}

proc write_model {file library description lines} {
  set text [join $lines \n]
  set header "library ($::name) \{"
  if {[string first $header $text] < 0} {
    fail "$::name.raw.lib has no library $::name"
  }
  set text [string map [list $header "library ($library) \{" \
    {comment                        : "";} "comment                        : \"Generated by $::script\";"] $text]
  set output [open $file w]
  puts $output "/* ==========================================================================="
  puts $output "   [file tail $file]  $description"
  puts $output ""
  puts $output "   Generated by $::script from the model of write_timing_model,"
  puts $output "   each arc fitted to flat timing with the hand-off SDC. Do not edit."
  puts $output "   =========================================================================== */"
  puts $output $text
  close $output
}

write_model $views_out/$name.lib $name "Late timing model of hrpd, $mode at [string toupper $corner]" $late
write_model $views_out/${name}_min.lib ${name}_min "Early timing model of hrpd, $mode at [string toupper $corner]" $early

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "views_model_correct: $name, derates $early_derate early and $late_derate late"
puts "views_model_correct: largest slack of the tool's model over flat timing, ps"
puts [format "%-16s %-5s %8s  %s" group side gap "at"]
foreach record [lsort [dict keys $gaps]] {
  lassign [dict get $gaps $record] gap pin transition
  puts [format "%-16s %-5s %8.1f  %s %s" {*}$record $gap $pin $transition]
}
foreach fold $folds {
  puts "views_model_correct: unclocked flat path given to the arc of $fold"
}
puts "views_model_correct: $groups timing groups over [dict size $used] arcs, $name.lib and ${name}_min.lib written"
