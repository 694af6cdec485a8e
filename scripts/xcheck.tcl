#!/usr/bin/env tclsh
# ============================================================================
# xcheck.tcl  Four-state reset simulation of the RTL in Icarus
# ============================================================================

# Usage: tclsh scripts/xcheck.tcl ?PLUSARGS?  (+skip_core_reset is a bad case)
set case [expr {[llength $argv] ? [string map {+ ""} [join $argv _]] : "reset"}]
set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set work [file dirname $flow_out]/backend/xcheck/$case
file mkdir $work

proc fail {message} {
  puts "xcheck: FAIL $message"
  exit 1
}

# RTL files in the order that design.json gives
if {[catch {open design.json} input]} {
  fail "design.json: $input"
}
set design [read $input]
close $input
if {![regexp {"files":\s*\[([^\]]*)\]} $design -> listed]} {
  fail "design.json lists no files"
}
set files [regexp -all -inline {rtl/\w+\.sv} $listed]
foreach file [concat $files tb/models/fakeram_256x64.sv scripts/xcheck_tb.sv] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

# Icarus rejects the unpacked array localparam of the interpolator's tap
# table, so that module alone is elaborated by yosys into plain Verilog
if {![info exists ::env(TMPDIR)]} {
  set ::env(TMPDIR) /tmp
}
set elaborated rtl/hrpd_cubic_interp.sv
set module [file rootname [file tail $elaborated]]
if {[lsearch -exact $files $elaborated] < 0} {
  fail "$elaborated is not in design.json"
}
if {[catch {exec yosys -q -p "read_slang --top $module $elaborated; setattr -unset init; proc; opt_clean; write_verilog -noattr $work/$module.v" 2>@1} message]} {
  fail "yosys on $elaborated: $message"
}
set sources [lmap file $files {expr {$file eq $elaborated ? "$work/$module.v" : $file}}]

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

set lags [expr {[info exists ::env(N_LAG)] ? $::env(N_LAG) : 1}]
if {[catch {exec iverilog -g2012 -o $work/xcheck.vvp -s xcheck_tb -Pxcheck_tb.N_LAG=$lags \
    tb/models/fakeram_256x64.sv {*}$sources scripts/xcheck_tb.sv 2>@1} message]} {
  fail "compile: $message"
}

catch {exec vvp -n $work/xcheck.vvp {*}$argv 2>@1} output
set log [open $work/xcheck.log w]
puts $log $output
close $log
puts $output

if {![regexp -line {^XCHECK PASS} $output] || [regexp {XCHECK FAIL} $output]} {
  fail "see $work/xcheck.log"
}
puts "xcheck: PASS with N_LAG = $lags"
