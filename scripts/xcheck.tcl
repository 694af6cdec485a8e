#!/usr/bin/env tclsh
# ============================================================================
# xcheck.tcl  Four-state reset simulation of the RTL in Icarus
# ============================================================================

# Usage: tclsh scripts/xcheck.tcl ?PLUSARGS?  (+skip_core_reset is a bad case)
set work build/backend/xcheck
file mkdir $work

proc fail {message} {
  puts "xcheck: FAIL $message"
  exit 1
}

# RTL files in the order that design.json gives
set input [open design.json]
set design [read $input]
close $input
if {![regexp {"files":\s*\[([^\]]*)\]} $design -> listed]} {
  fail "design.json lists no files"
}
set files [regexp -all -inline {rtl/\w+\.sv} $listed]

if {[catch {exec iverilog -g2012 -o $work/xcheck.vvp -s xcheck_tb \
    tb/models/fakeram_256x64.sv {*}$files scripts/xcheck_tb.sv 2>@1} message]} {
  fail "compile: $message"
}

catch {exec vvp -n $work/xcheck.vvp {*}$argv 2>@1} output
set log [open $work/xcheck.log w]
puts $log $output
close $log
puts $output

if {![regexp {XCHECK PASS} $output]} {
  fail "see $work/xcheck.log"
}
puts "xcheck: PASS"
