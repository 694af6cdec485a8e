#!/usr/bin/env tclsh
# ============================================================================
# test_scan_shift.tcl  Scan shift simulation against broken chains
# ============================================================================

# Usage: tclsh scripts/test_scan_shift.tcl NETLIST CHAIN_FILE
if {[llength $argv] != 2} {
  puts "test_scan_shift: FAIL, usage: tclsh scripts/test_scan_shift.tcl NETLIST CHAIN_FILE"
  exit 1
}
lassign $argv netlist chain_file
set work build/backend/scan_shift
file mkdir $work

foreach file [list $netlist $chain_file] {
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
if {![catch {exec tclsh [file dirname [info script]]/scan_shift.tcl $bad_netlist $chain_file 2>@1} output]} {
  puts $output
  puts "test_scan_shift: FAIL, the broken chains passed"
  exit 1
}
puts [join [lsearch -all -inline -regexp [split $output "\n"] {^chain \d+:|SCAN FAIL|scan_shift: FAIL}] "\n"]
puts "test_scan_shift: check ran [expr {[clock seconds] - $started}] s"

if {![regexp -line {^SCAN FAIL: chains 3 9$} $output]} {
  puts $output
  puts "test_scan_shift: FAIL, the check did not fail on chains 3 and 9 alone"
  exit 1
}
if {![regexp -line {^chain 9: scan_out [xz] } $output]} {
  puts "test_scan_shift: FAIL, the open chain 9 showed no unknown value"
  exit 1
}
puts "test_scan_shift: PASS, the cut chain 3 and the open chain 9 were found"
