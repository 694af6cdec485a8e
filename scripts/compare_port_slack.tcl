#!/usr/bin/env tclsh
# ============================================================================
# compare_port_slack.tcl  Port slacks of a view against flat timing
# ============================================================================

# Usage: tclsh scripts/compare_port_slack.tcl REFERENCE CANDIDATE
#          [-tolerance PS] [-exclude ITEMS]
# Without a tolerance the differences are only summarized. An excluded
# item is a port name or "output:hold", and is reported but not judged.
set usage "usage: tclsh scripts/compare_port_slack.tcl REFERENCE CANDIDATE \[-tolerance PS\] \[-exclude ITEMS\]"
if {[llength $argv] < 2 || [llength $argv] % 2} {
  puts "compare_port_slack: FAIL, $usage"
  exit 1
}
set arguments [lassign $argv reference_file candidate_file]
set tolerance ""
set excluded {}
foreach {option value} $arguments {
  switch -- $option {
    -tolerance { set tolerance $value }
    -exclude   { set excluded $value }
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
    set key [list $group $direction $side]
    set judged [expr {$port ni $excluded && "$direction:$side" ni $excluded}]
    if {$first eq "none" && $second eq "none"} {
      continue
    }
    if {$first eq "none" || $second eq "none"} {
      if {$judged || $tolerance eq ""} {
        lappend failures "$port $side has a path on one side only ($first, $second)"
      }
      continue
    }
    set difference [expr {$second - $first}]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $first $difference $difference $judged]
    }
    lassign [dict get $groups $key] count worst low high -
    dict set groups $key [list [incr count] [expr {min($worst, $first)}] \
      [expr {min($low, $difference)}] [expr {max($high, $difference)}] $judged]
    if {$tolerance ne "" && $judged && abs($difference) > $tolerance} {
      lappend failures [format "%s %s differs by %.1f ps (%.1f against %.1f)" $port $side $difference $second $first]
    }
  }
}

puts "compare_port_slack: [file tail $candidate_file] against [file tail $reference_file], ps"
puts [format "%-16s %-6s %-5s %5s %10s %9s %9s  %s" group dir side ports reference low high judged]
dict for {key figures} $groups {
  lassign $figures count worst low high judged
  puts [format "%-16s %-6s %-5s %5d %10.1f %9.1f %9.1f  %s" {*}$key $count $worst $low $high \
    [expr {$tolerance eq "" ? "-" : ($judged ? "yes" : "excluded")}]]
}

foreach failure [lrange $failures 0 19] {
  puts "compare_port_slack: $failure"
}
if {[llength $failures]} {
  puts "compare_port_slack: FAIL, [llength $failures] differences"
  exit 1
}
if {$tolerance eq ""} {
  puts "compare_port_slack: summary only"
} else {
  puts "compare_port_slack: PASS, every judged slack within $tolerance ps"
}
