#!/usr/bin/env tclsh
# ============================================================================
# scan_shift.tcl  Scan shift simulation of the final netlist in Icarus
# ============================================================================

# Usage: tclsh scripts/scan_shift.tcl ?NETLIST? ?CHAIN_FILE? ?BENCH?
set flow_out   [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set platform   [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set netlist    [expr {[llength $argv] > 0 ? [lindex $argv 0] : "$flow_out/6_final.v"}]
set chain_file [expr {[llength $argv] > 1 ? [lindex $argv 1] : "$flow_out/scan_chains.txt"}]
set bench      [expr {[llength $argv] > 2 ? [lindex $argv 2] : "scripts/scan_shift_tb.sv"}]
set work       [file dirname $flow_out]/backend/scan_shift/[file rootname [file tail $netlist]]_[file rootname [file tail $bench]]
file mkdir $work

proc fail {message} {
  puts "scan_shift: FAIL $message"
  exit 1
}

foreach file [list $netlist $chain_file $bench] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

# A header line gives each chain's clock, ports and length, and its flops
# follow one a line from scan_in
set lengths [dict create]
set flops   [dict create]
set current -1
set number  0
set input [open $chain_file]
while {[gets $input line] >= 0} {
  incr number
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> current clock scan_input scan_output length]} {
    set clock_wanted [expr {$current == 15 ? "ring_clk" : "clk"}]
    if {$current > 15 || [dict exists $lengths $current]} {
      fail "$chain_file line $number: chain $current is out of range or repeated"
    }
    if {$clock ne $clock_wanted || $scan_input ne "scan_in\[$current\]" || $scan_output ne "scan_out\[$current\]"} {
      fail "$chain_file line $number: chain $current runs on $clock from $scan_input to $scan_output"
    }
    dict set lengths $current $length
    dict set flops $current {}
  } elseif {$current >= 0 && [regexp {^(\S+)$} $line -> flop]} {
    dict lappend flops $current $flop
  } else {
    fail "$chain_file line $number is not understood: $line"
  }
}
close $input

if {[dict size $lengths] != 16} {
  fail "$chain_file lists [dict size $lengths] chains, not 16"
}
set total 0
dict for {chain length} $lengths {
  if {[llength [dict get $flops $chain]] != $length} {
    fail "chain $chain lists [llength [dict get $flops $chain]] flops under a length of $length"
  }
  incr total $length
}

# Every scan flop of the netlist must be on a chain
set input [open $netlist]
set text [read $input]
close $input
set scan_flops [regexp -all {\mSDF[HL]x\d+_ASAP7_75t_\w+\s} $text]
if {$scan_flops != $total} {
  fail "$netlist has $scan_flops scan flops and the chains hold $total"
}

# ----------------------------------------------------------------------------
# Flop probes
# ----------------------------------------------------------------------------

# Chain names escape brackets with a backslash, and Verilog escapes the whole
# name instead, ending it with a space
set max_length [tcl::mathfunc::max {*}[dict values $lengths]]
set probes [open $work/scan_flops.svh w]
puts $probes "localparam int MAX_LENGTH = $max_length;"
puts $probes "wire \[CHAINS * MAX_LENGTH - 1:0\] flop_qn;"
dict for {chain names} $flops {
  set position 0
  foreach name $names {
    set bit [expr {$chain * $max_length + $position}]
    puts $probes "assign flop_qn\[$bit\] = dut.\\[string map {\\ {}} $name] .QN;"
    incr position
  }
}
close $probes

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Yosys writes every cell that has a Liberty function. The ICG has a state
# table instead, so each ICG in the netlist gets a latch model here.
if {![info exists ::env(TMPDIR)]} {
  set ::env(TMPDIR) /tmp
}
set lib_dir $platform/lib/NLDM
set script [open $work/cells.ys w]
foreach vt {LVT SLVT RVT} {
  foreach file [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    puts $script "read_liberty -ignore_miss_func $file"
  }
}
puts $script "write_verilog -noattr $work/cells.v"
close $script
if {[catch {exec yosys -q -s $work/cells.ys 2>@1} message]} {
  fail "cell models: $message"
}

set gates [lsort -unique [regexp -all -inline {\mICG\w+_ASAP7_75t_\w+} $text]]
unset text

set models [open $work/icg.v w]
foreach gate $gates {
  puts $models "module $gate (input CLK, input ENA, input SE, output GCLK);"
  puts $models "  logic enable_latched;"
  puts $models "  always_latch if (!CLK) enable_latched = ENA | SE;"
  puts $models "  assign GCLK = CLK & enable_latched;"
  puts $models "endmodule"
}
close $models

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

if {[catch {exec iverilog -g2012 -o $work/scan_shift.vvp -s scan_shift_tb -I $work \
    $work/cells.v $work/icg.v tb/models/fakeram_256x64.sv $netlist $bench 2>@1} message]} {
  fail "compile: $message"
}

set plusargs [lmap chain [dict keys $lengths] {string cat +length $chain = [dict get $lengths $chain]}]
catch {exec vvp -n $work/scan_shift.vvp {*}$plusargs 2>@1} output

# Flop positions get their names
set lines {}
foreach line [split $output "\n"] {
  if {[regexp {^chain (\d+): flop (\d+) } $line -> chain position]} {
    append line " ([lindex [dict get $flops $chain] [expr {$position - 1}]])"
  }
  lappend lines $line
}
set output [join $lines "\n"]

set log [open $work/scan_shift.log w]
puts $log $output
close $log
puts $output

foreach verdict {SCAN CAPTURE {TEST PORTS}} {
  if {![regexp -line "^$verdict PASS" $output] || [regexp -line "^$verdict FAIL" $output]} {
    fail "[string tolower $verdict], see $work/scan_shift.log"
  }
}
regexp -line {^TEST PORTS PASS: (\d+) changes} $output -> changes
puts "scan_shift: PASS, [dict size $lengths] chains and $total flops of $netlist, $changes test port changes checked"
