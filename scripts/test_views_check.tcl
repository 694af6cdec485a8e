#!/usr/bin/env tclsh
# ============================================================================
# test_views_check.tcl  View comparison against a model with a late arc
# ============================================================================

set views_out $::env(VIEWS_OUT)
set check_out $::env(VIEWS_CHECK_OUT)
set work      $check_out/test
set name      hrpd_func_ss
set shift_ps  50.0
file mkdir $work

foreach file [list $views_out/$name.lib $check_out/$name.nominal.tsv] {
  if {![file readable $file]} {
    puts "test_views_check: FAIL, $file is missing, run make views views-check first"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Model with one arc moved
# ----------------------------------------------------------------------------

# Every delay of the pa_valid clock-to-output arc grows by 50 ps
set input [open $views_out/$name.lib]
set text [read $input]
close $input

set start [string first {pin("pa_valid")} $text]
set end [string first {pin(} $text [expr {$start + 1}]]
if {$start < 0 || $end < 0} {
  puts "test_views_check: FAIL, $name.lib has no pin pa_valid"
  exit 1
}
set section [string range $text $start [expr {$end - 1}]]
set moved 0
set altered ""
set previous ""
foreach line [split $section \n] {
  if {[regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent values] && $moved < 2 && [string match *cell_* $previous]} {
    set values [join [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $shift_ps}] }] ,]
    set line "${indent}values(\"$values\");"
    incr moved
  }
  if {![string match *index_1* $line]} {
    set previous $line
  }
  append altered $line \n
}
if {$moved != 2} {
  puts "test_views_check: FAIL, found $moved of the two delay tables of pa_valid"
  exit 1
}
set bad_lib $work/${name}_late_pa_valid.lib
set output [open $bad_lib w]
puts -nonewline $output [string replace $text $start [expr {$end - 1}] [string range $altered 0 end-1]]
close $output

# ----------------------------------------------------------------------------
# Wrapper on the bad model, compared with flat timing
# ----------------------------------------------------------------------------

set ::env(VIEW_MODE) func
set ::env(VIEW_CORNER) ss
set ::env(VIEW_LIBERTY) $bad_lib
set ::env(VIEWS_CHECK_OUT) $work
if {[catch {exec openroad -no_init -no_splash -exit scripts/views_wrapper.tcl > $work/wrapper.log 2>@1}]} {
  puts "test_views_check: FAIL, the wrapper did not run on the bad model, see $work/wrapper.log"
  exit 1
}

set failed [catch {exec tclsh scripts/compare_port_slack.tcl $check_out/$name.nominal.tsv $work/$name.wrapper.tsv \
  -tolerance 5 -exclude "output:hold rst_n ring_rst_n"} report]
puts $report
if {!$failed || ![regexp {pa_valid setup differs by -(4[5-9]|5[0-5])\.\d ps} $report]} {
  puts "test_views_check: FAIL, the comparison passed a model with pa_valid 50 ps late"
  exit 1
}
puts "test_views_check: PASS, the comparison failed on pa_valid as it must"
