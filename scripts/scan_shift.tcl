#!/usr/bin/env tclsh
# ============================================================================
# scan_shift.tcl  Scan shift simulation of the final netlist in Icarus
# ============================================================================

# Usage: tclsh scripts/scan_shift.tcl ?NETLIST? ?CHAIN_FILE?
set flow_out   [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set platform   [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set netlist    [expr {[llength $argv] > 0 ? [lindex $argv 0] : "$flow_out/6_final.v"}]
set chain_file [expr {[llength $argv] > 1 ? [lindex $argv 1] : "$flow_out/scan_chains.txt"}]
set work       build/backend/scan_shift/[file rootname [file tail $netlist]]
file mkdir $work

proc fail {message} {
  puts "scan_shift: FAIL $message"
  exit 1
}

foreach file [list $netlist $chain_file] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# A header line gives each chain's length, and its flops follow one a line
set lengths [dict create]
set counted [dict create]
set current -1
set input [open $chain_file]
while {[gets $input line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^chain (\d+) \S+ \S+ \S+ (\d+)$} $line -> current length]} {
    dict set lengths $current $length
    dict set counted $current 0
  } elseif {$current >= 0} {
    dict incr counted $current
  }
}
close $input

if {[dict size $lengths] != 16} {
  fail "$chain_file lists [dict size $lengths] chains, not 16"
}
dict for {chain length} $lengths {
  if {[dict get $counted $chain] != $length} {
    fail "chain $chain lists [dict get $counted $chain] flops under a length of $length"
  }
}

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Yosys writes every cell with a Liberty function. The ICG has a state
# table instead, so each ICG in the netlist gets a latch model here.
set lib_dir $platform/lib/NLDM
set script [open $work/cells.ys w]
foreach vt {LVT SLVT RVT} {
  foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    puts $script "read_liberty -ignore_miss_func $file"
  }
}
puts $script "write_verilog -noattr $work/cells.v"
close $script
if {[catch {exec yosys -q -s $work/cells.ys 2>@1} message]} {
  fail "cell models: $message"
}

set input [open $netlist]
set text [read $input]
close $input
set gates [lsort -unique [regexp -all -inline {\mICG\w+_ASAP7_75t_\w+} $text]]
unset text

set models [open $work/icg.v w]
foreach gate $gates {
  puts $models "module $gate (input CLK, input ENA, input SE, output GCLK);"
  puts $models "  reg enable_latched;"
  puts $models "  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;"
  puts $models "  assign GCLK = CLK & enable_latched;"
  puts $models "endmodule"
}
close $models

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

if {[catch {exec iverilog -g2012 -o $work/scan_shift.vvp -s scan_shift_tb \
    $work/cells.v $work/icg.v tb/models/fakeram_256x64.sv $netlist scripts/scan_shift_tb.sv 2>@1} message]} {
  fail "compile: $message"
}

set plusargs [lmap chain [dict keys $lengths] {string cat +length $chain = [dict get $lengths $chain]}]
catch {exec vvp -n $work/scan_shift.vvp {*}$plusargs 2>@1} output
set log [open $work/scan_shift.log w]
puts $log $output
close $log
puts $output

if {![regexp {SCAN PASS} $output]} {
  fail "see $work/scan_shift.log"
}
puts "scan_shift: PASS, [dict size $lengths] chains of $netlist"
