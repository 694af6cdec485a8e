#!/usr/bin/env tclsh
# ============================================================================
# test_views_check.tcl  View comparison against models with one arc moved
# ============================================================================

set views_out $::env(VIEWS_OUT)
set check_out $::env(VIEWS_CHECK_OUT)
set work      $check_out/test
set name      hrpd_func_ss
set late      $views_out/$name.lib
set early     $views_out/${name}_min.lib
set reference $check_out/$name.flat.tsv
file mkdir $work

proc fail {message} {
  puts "test_views_check: FAIL, $message"
  exit 1
}

if {[llength $argv] != 2} {
  fail "usage: tclsh scripts/test_views_check.tcl OPTIMISM_PS PESSIMISM_PS"
}
lassign $argv optimism pessimism

foreach file [list $late $early $reference] {
  if {![file readable $file]} {
    fail "$file is missing, run make views views-check first"
  }
}

# ----------------------------------------------------------------------------
# Model with one arc moved
# ----------------------------------------------------------------------------

# Every table of the pin's arc of the given type moves by the shift, in ps
proc move_arc {source target pin type shift} {
  set input [open $source]
  set text [read $input]
  close $input

  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    fail "[file tail $source] has no pin $pin"
  }
  set end [string first {pin(} $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set moved 0
  set altered {}
  set in_arc 0
  set table ""
  foreach line [split [string range $text $start [expr {$end - 1}]] \n] {
    if {[string match {*timing() \{*} $line]} {
      set in_arc 0
    }
    if {[string match "*timing_type : $type;*" $line]} {
      set in_arc 1
    }
    regexp {^\s*(\w+)\([^)]*\) \{$} $line -> table
    if {$in_arc && $table in {cell_rise cell_fall rise_constraint fall_constraint}
        && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent values]} {
      set values [join [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $shift}] }] ,]
      set line "${indent}values(\"$values\");"
      incr moved
    }
    lappend altered $line
  }
  if {$moved != 2} {
    fail "found $moved of the two $type tables of $pin in [file tail $source]"
  }
  set output [open $target w]
  puts -nonewline $output [string replace $text $start [expr {$end - 1}] [join $altered \n]]
  close $output
}

# ----------------------------------------------------------------------------
# Wrapper on each bad model, compared with flat timing
# ----------------------------------------------------------------------------

# Case, model, pin, arc type, shift and the failure it must give
set cases {
  early_pa_valid    late  pa_valid        rising_edge  -5.0 {pa_valid setup reads [45]\.\d ps optimistic}
  early_hold_tdata0 early s_axis_tdata[0] hold_rising  -5.0 {s_axis_tdata\[0\] hold reads [45]\.\d ps optimistic}
  late_pa_valid     late  pa_valid        rising_edge   5.0 {pa_valid setup reads [45]\.\d ps pessimistic}
}

set ::env(VIEW_MODE) func
set ::env(VIEW_CORNER) ss
foreach {case model pin type shift expected} $cases {
  set bad_lib $work/$case.lib
  move_arc [set $model] $bad_lib $pin $type $shift
  set ::env(VIEW_LIBERTY) [expr {$model eq "late" ? $bad_lib : $late}]
  set ::env(VIEW_LIBERTY_MIN) [expr {$model eq "early" ? $bad_lib : $early}]
  set ::env(VIEWS_CHECK_OUT) $work/$case
  if {[catch {exec openroad -no_init -no_splash -exit scripts/views_wrapper.tcl > $work/$case.log 2>@1}]} {
    fail "the wrapper did not run on $case.lib, see $work/$case.log"
  }

  set failed [catch {exec tclsh scripts/compare_port_slack.tcl $reference $work/$case/$name.wrapper.tsv \
    -optimism $optimism -pessimism $pessimism} report]
  puts $report
  if {!$failed || ![regexp $expected $report]} {
    fail "the comparison passed $case.lib, with the $type arc of $pin moved by $shift ps"
  }
  puts "test_views_check: $case.lib failed on $pin as it must"
}
puts "test_views_check: PASS, the comparison failed on every bad model"
