#!/usr/bin/env tclsh
# ============================================================================
# compare_port_slack.tcl  Port slacks of a view against flat timing
# ============================================================================

# Usage: tclsh scripts/compare_port_slack.tcl REFERENCE CANDIDATE
#          [-optimism PS] [-pessimism PS]
# A port fails where the candidate's slack exceeds the reference by more
# than the optimism, or falls short of it by more than the pessimism.
set usage "usage: tclsh scripts/compare_port_slack.tcl REFERENCE CANDIDATE \[-optimism PS\] \[-pessimism PS\]"
if {[llength $argv] < 4 || [llength $argv] % 2} {
  puts "compare_port_slack: FAIL, $usage"
  exit 1
}
set arguments [lassign $argv reference_file candidate_file]
set optimism ""
set pessimism ""
foreach {option value} $arguments {
  switch -- $option {
    -optimism  { set optimism $value }
    -pessimism { set pessimism $value }
    default {
      puts "compare_port_slack: FAIL, $usage"
      exit 1
    }
  }
}

# ----------------------------------------------------------------------------
# Slack tables
# ----------------------------------------------------------------------------

proc read_slacks {file} {
  if {![file readable $file]} {
    puts "compare_port_slack: FAIL, $file is missing"
    exit 1
  }
  set input [open $file]
  set slacks {}
  while {[gets $input line] >= 0} {
    set number {(-?[0-9]+\.[0-9]+|none)}
    if {![regexp "^(\\S+)\\s+(input|output)\\s+$number\\s+$number\$" $line -> port direction setup hold]} {
      puts "compare_port_slack: FAIL, unparsed line in $file: $line"
      exit 1
    }
    dict set slacks $port [list $direction $setup $hold]
  }
  close $input
  if {![dict size $slacks]} {
    puts "compare_port_slack: FAIL, $file holds no port"
    exit 1
  }
  return $slacks
}

set reference [read_slacks $reference_file]
set candidate [read_slacks $candidate_file]

# ----------------------------------------------------------------------------
# Differences, candidate less reference
# ----------------------------------------------------------------------------

set failures {}
set groups {}
foreach port [lsort -unique [concat [dict keys $reference] [dict keys $candidate]]] {
  if {![dict exists $reference $port] || ![dict exists $candidate $port]} {
    lappend failures "$port is timed on one side only"
    continue
  }
  lassign [dict get $reference $port] direction reference_setup reference_hold
  lassign [dict get $candidate $port] - candidate_setup candidate_hold
  regsub {\[\d+\]$} $port {} group
  foreach side {setup hold} first [list $reference_setup $reference_hold] second [list $candidate_setup $candidate_hold] {
    if {$first eq "none" && $second eq "none"} {
      continue
    }
    if {$first eq "none" || $second eq "none"} {
      lappend failures "$port $side has a path on one side only ($first, $second)"
      continue
    }
    set difference [expr {$second - $first}]
    set key [list $group $direction $side]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $first $difference $difference]
    }
    lassign [dict get $groups $key] count worst low high
    dict set groups $key [list [incr count] [expr {min($worst, $first)}] \
      [expr {min($low, $difference)}] [expr {max($high, $difference)}]]
    if {$optimism ne "" && $difference > $optimism} {
      lappend failures [format "%s %s reads %.1f ps optimistic (%.1f against %.1f)" $port $side $difference $second $first]
    }
    if {$pessimism ne "" && -$difference > $pessimism} {
      lappend failures [format "%s %s reads %.1f ps pessimistic (%.1f against %.1f)" $port $side [expr {-$difference}] $second $first]
    }
  }
}

puts "compare_port_slack: [file tail $candidate_file] against [file tail $reference_file], ps"
puts [format "%-16s %-6s %-5s %5s %10s %9s %9s" group dir side ports reference low high]
dict for {key figures} $groups {
  puts [format "%-16s %-6s %-5s %5d %10.1f %9.1f %9.1f" {*}$key {*}$figures]
}

foreach failure [lrange $failures 0 19] {
  puts "compare_port_slack: $failure"
}
if {[llength $failures]} {
  puts "compare_port_slack: FAIL, [llength $failures] differences"
  exit 1
}
set bounds {}
if {$optimism ne ""} {
  lappend bounds "$optimism ps optimistic"
}
if {$pessimism ne ""} {
  lappend bounds "$pessimism ps pessimistic"
}
puts "compare_port_slack: PASS, no slack more than [join $bounds { or }]"
