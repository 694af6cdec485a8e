#!/usr/bin/env tclsh
# ============================================================================
# test_scan_shift.tcl  Scan shift simulation against a cut chain
# ============================================================================

# Usage: tclsh scripts/test_scan_shift.tcl NETLIST CHAIN_FILE
lassign $argv netlist chain_file
set work build/backend/scan_shift
file mkdir $work

# ----------------------------------------------------------------------------
# Bad netlist
# ----------------------------------------------------------------------------

# The scan input of the middle flop of chain 3 is tied low, which cuts the
# chain in two
set input [open $chain_file]
set flops {}
set chain -1
while {[gets $input line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    continue
  }
  if {$chain == 3 && ![string match "#*" $line]} {
    lappend flops $line
  }
}
close $input
set victim [string map {\\ {}} [lindex $flops [expr {[llength $flops] / 2}]]]

set input [open $netlist]
set text [read $input]
close $input

# Verilog escapes the flop's name and ends it with a space
set start [string first "\\$victim " $text]
if {$start < 0} {
  puts "test_scan_shift: $victim is not in $netlist"
  exit 1
}
set end [string first ";" $text $start]
set instance [string range $text $start $end]
if {![regsub {\.SI\([^()]*\)} $instance {.SI(1'b0)} broken]} {
  puts "test_scan_shift: $victim has no SI connection"
  exit 1
}
set bad_netlist $work/cut_chain.v
set output [open $bad_netlist w]
puts -nonewline $output [string replace $text $start $end $broken]
close $output
unset text
puts "test_scan_shift: chain 3 cut at $victim"

# ----------------------------------------------------------------------------
# The check must fail on it
# ----------------------------------------------------------------------------

if {![catch {exec tclsh scripts/scan_shift.tcl $bad_netlist $chain_file 2>@1} output]} {
  puts $output
  puts "test_scan_shift: FAIL, the cut chain passed"
  exit 1
}
puts [join [lsearch -all -inline -regexp [split $output "\n"] {^chain 3:|SCAN FAIL}] "\n"]
if {![regexp {chain 3: edge} $output]} {
  puts $output
  puts "test_scan_shift: FAIL, the check failed without finding chain 3"
  exit 1
}
puts "test_scan_shift: PASS, the cut chain 3 was found"
