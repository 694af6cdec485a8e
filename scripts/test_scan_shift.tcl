#!/usr/bin/env tclsh
# ============================================================================
# test_scan_shift.tcl  Scan shift simulation against bad chains and stimulus
# ============================================================================

# Usage: tclsh scripts/test_scan_shift.tcl NETLIST CHAIN_FILE
if {[llength $argv] != 2} {
  puts "test_scan_shift: FAIL, usage: tclsh scripts/test_scan_shift.tcl NETLIST CHAIN_FILE"
  exit 1
}
lassign $argv netlist chain_file
set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set work     [file dirname $flow_out]/backend/scan_shift
set check    [file dirname [info script]]/scan_shift.tcl
set bench    [file dirname [info script]]/scan_shift_tb.sv
file mkdir $work

foreach file [list $netlist $chain_file $bench] {
  if {![file readable $file]} {
    puts "test_scan_shift: FAIL, $file is missing"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Bad netlist
# ----------------------------------------------------------------------------

set input [open $chain_file]
set flops [dict create]
set chain -1
while {[gets $input line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    continue
  }
  if {$chain >= 0 && ![string match "#*" $line] && [string trim $line] ne ""} {
    dict lappend flops $chain [string trim $line]
  }
}
close $input

set input [open $netlist]
set text [read $input]
close $input

# The scan input of the middle flop of a chain is given a new connection
proc reconnect {chain connection} {
  global flops text netlist
  set names [dict get $flops $chain]
  set victim [string map {\\ {}} [lindex $names [expr {[llength $names] / 2}]]]

  # Verilog escapes the flop's name and ends it with a space
  set start [string first "\\$victim " $text]
  if {$start < 0} {
    puts "test_scan_shift: FAIL, $victim is not in $netlist"
    exit 1
  }
  set end [string first ";" $text $start]
  set instance [string range $text $start $end]
  if {![regsub {\.SI\([^()]*\)} $instance ".SI($connection)" broken]} {
    puts "test_scan_shift: FAIL, $victim has no SI connection"
    exit 1
  }
  set text [string replace $text $start $end $broken]
  return $victim
}

# Chain 3 is cut by a tie low and chain 9 is left open, so that the check
# must find a wrong value on one and an unknown value on the other
set cut  [reconnect 3 "1'b0"]
set open [reconnect 9 ""]
set bad_netlist $work/cut_chain.v
set output [open $bad_netlist w]
puts -nonewline $output $text
close $output
unset text
puts "test_scan_shift: chain 3 cut at $cut"
puts "test_scan_shift: chain 9 open at $open"

# ----------------------------------------------------------------------------
# The check must fail on exactly those chains
# ----------------------------------------------------------------------------

set started [clock seconds]
if {![catch {exec tclsh $check $bad_netlist $chain_file 2>@1} output]} {
  puts $output
  puts "test_scan_shift: FAIL, the broken chains passed"
  exit 1
}
puts [join [lsearch -all -inline -regexp [split $output "\n"] {^chain \d+:|SCAN FAIL|CAPTURE FAIL|scan_shift: FAIL}] "\n"]
puts "test_scan_shift: check ran [expr {[clock seconds] - $started}] s"

if {![regexp -line {^SCAN FAIL: chains 3 9$} $output]} {
  puts $output
  puts "test_scan_shift: FAIL, the check did not fail on chains 3 and 9 alone"
  exit 1
}
if {![regexp -line {^CAPTURE FAIL: chains 3 9$} $output]} {
  puts "test_scan_shift: FAIL, the unload did not fail on chains 3 and 9 alone"
  exit 1
}
if {![regexp -line {^chain 9: scan_out [xz] } $output]} {
  puts "test_scan_shift: FAIL, the open chain 9 showed no unknown value"
  exit 1
}
puts "test_scan_shift: the cut chain 3 and the open chain 9 were found"

# ----------------------------------------------------------------------------
# Bad test port timing
# ----------------------------------------------------------------------------

set input [open $bench]
set bench_text [read $input]
close $input

# Each case rewrites one piece of the bench, which must be found exactly once
proc bad_bench {name pattern replacement} {
  global bench_text work
  if {[regsub -all $pattern $bench_text $replacement text] != 1} {
    puts "test_scan_shift: FAIL, the bench has no single match for $pattern"
    exit 1
  }
  set file $work/$name.sv
  set output [open $file w]
  puts -nonewline $output $text
  close $output
  return $file
}

# The check must fail on the given verdict line, with the chains and the
# capture still passing
proc expect_port_failure {name bench_file verdict} {
  global check netlist chain_file
  set started [clock seconds]
  if {![catch {exec tclsh $check $netlist $chain_file $bench_file 2>@1} output]} {
    puts $output
    puts "test_scan_shift: FAIL, $name passed"
    exit 1
  }
  puts [join [lsearch -all -inline -regexp [split $output "\n"] {^test ports:|PASS|FAIL}] "\n"]
  puts "test_scan_shift: check ran [expr {[clock seconds] - $started}] s"
  foreach line [list {^SCAN PASS} {^CAPTURE PASS} $verdict] {
    if {![regexp -line $line $output]} {
      puts "test_scan_shift: FAIL, $name gave no line $line"
      exit 1
    }
  }
}

# scan_en falls 2 ns before the capture cycle's clk rise
set late_bench [bad_bench late_scan_en \
  {#\(PERIOD / 4\);\s*scan_en = 1'b0;\s*settle\(\);} \
  "#(PERIOD * QUIET_CYCLES - 2.0);\n    scan_en = 1'b0;\n    #2.0;"]
expect_port_failure "a scan_en change 2 ns before clk" $late_bench \
  {^test ports: clk edge 2\.000 ns after scan_en changed to 0 at }
puts "test_scan_shift: the scan_en change 2 ns before clk was found"

# A monitor that sees no change must not pass
set blind_bench [bad_bench blind_monitor \
  {always @\(scan_en\)   port_changed\("scan_en", scan_en\);\s*always @\(test_mode\) port_changed\("test_mode", test_mode\);} \
  "event never;\n  always @(never) port_changed(\"scan_en\", scan_en);"]
expect_port_failure "a monitor without changes" $blind_bench \
  {^TEST PORTS FAIL: no change of scan_en or test_mode was seen$}
puts "test_scan_shift: the monitor without changes failed"

puts "test_scan_shift: PASS, the cut chain 3, the open chain 9, the late scan_en and the blind monitor were found"
