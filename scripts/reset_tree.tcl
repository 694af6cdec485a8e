# ============================================================================
# reset_tree.tcl  Fanout and insertion delay of each reset tree
# ============================================================================

# Every register that matches RESET_SOURCES (a regular expression on the
# instance name) gets one line: its sinks behind buffers, inverters and the
# test-mode bypass gates, the units they lie in, the latest arrival at its
# output and the tree's delay from there to the latest sink, at SS. A stage's extracted parasitics are used where they exist.
foreach name {FLOW_OUT STAGE RESET_SOURCES OUT} {
  if {![info exists ::env($name)]} {
    error "reset_tree: $name is not set"
  }
}

source flow/backend_setup.tcl
set stage $::env(STAGE)
if {[string match {[1-3]_*} $stage]} {
  read_stage $stage 0
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  read_stage $stage 1
  if {[file exists $flow_out/$stage.spef]} {
    read_spef $flow_out/$stage.spef
    set parasitics "$stage.spef"
  } elseif {[string match {5_1_*} $stage]} {
    estimate_parasitics -global_routing
    set parasitics "global routes"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
}
set block [ord::get_db_block]

# Function mode, so that the bypass passes only the synchronizer
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Nets of the test-mode tree
# ----------------------------------------------------------------------------

proc repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc outputs {inst} {
  set nets {}
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend nets [$pin getNet]
    }
  }
  return $nets
}

set test_nets [dict create]
set front [list [$block findNet test_mode]]
if {[lindex $front 0] eq "NULL"} {
  error "reset_tree: no net test_mode"
}
while {[llength $front]} {
  set next {}
  foreach net $front {
    dict set test_nets [$net getName] 1
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [repeater [$load getInst]]} {
        lappend next {*}[outputs [$load getInst]]
      }
    }
  }
  set front $next
}

# A gate with a pin on the test-mode tree is the bypass mux
proc bypass {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" &&
        [dict exists $::test_nets [[$pin getNet] getName]]} {
      return 1
    }
  }
  return 0
}

proc unit_of {name} {
  if {[regexp {^(.*)\.[^.]+$} $name -> unit]} {
    return $unit
  }
  return "(top)"
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set out [open $::env(OUT) w]
puts $out "# reset trees of $stage at SS, parasitics from $parasitics"
puts $out [format "%-44s %6s %6s %9s %9s  %s" register sinks nets "out (ps)" "tree (ps)" "units (sinks)"]
set found 0
foreach inst [lsort [lmap i [$block getInsts] {$i getName}]] {
  if {![regexp $::env(RESET_SOURCES) $inst]} {
    continue
  }
  set source [$block findInst $inst]
  if {[$source findITerm QN] eq "NULL" && [$source findITerm Q] eq "NULL"} {
    continue
  }
  incr found
  set sinks 0
  set nets  0
  set worst -1e30
  set units [dict create]
  set seen  [dict create]
  set front [outputs $source]
  set launch -1e30
  foreach net $front {
    foreach pin [$net getITerms] {
      if {[$pin getInst] eq $source} {
        set launch [get_property [get_pins "$inst/[[$pin getMTerm] getName]"] arrival_max_rise]
        set fall   [get_property [get_pins "$inst/[[$pin getMTerm] getName]"] arrival_max_fall]
        if {$fall > $launch} {
          set launch $fall
        }
      }
    }
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      incr nets
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        if {[repeater $cell] || [bypass $cell]} {
          lappend next {*}[outputs $cell]
          continue
        }
        incr sinks
        dict incr units [unit_of [$cell getName]]
        set pin [get_pins "[$cell getName]/[[$load getMTerm] getName]"]
        foreach arrival [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] {
          if {$arrival ne "" && $arrival > $worst} {
            set worst $arrival
          }
        }
      }
    }
    set front $next
  }
  if {$sinks == 0} {
    error "reset_tree: $inst has no sinks"
  }
  set listing {}
  foreach unit [lsort [dict keys $units]] {
    lappend listing "$unit ([dict get $units $unit])"
  }
  puts $out [format "%-44s %6d %6d %9.1f %9.1f  %s" $inst $sinks $nets $launch [expr {$worst - $launch}] [join $listing ", "]]
}

# ----------------------------------------------------------------------------
# Reset-launched paths among the worst
# ----------------------------------------------------------------------------

set worst_count [expr {[info exists ::env(RESET_WORST)] ? $::env(RESET_WORST) : 100}]
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count $worst_count -endpoint_path_count 1]
if {[llength $paths] == 0} {
  error "reset_tree: no timing paths found"
}

# The count is per path group, so the worst of all groups are taken here
set paths [lrange [lsort -real -index 1 [lmap path $paths {list $path [get_property $path slack]}]] 0 [expr {$worst_count - 1}]]
set paths [lmap entry $paths {lindex $entry 0}]
set launched 0
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  if {[regexp $::env(RESET_SOURCES) [regsub {/[^/]+$} $start ""]]} {
    incr launched
    puts $out [format "reset-launched path: %s -> %s, slack %.1f ps" $start \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
puts $out [format "worst %d setup paths at SS (worst slack %.1f ps): %d launched by a reset register" \
  [llength $paths] [get_property [lindex $paths 0] slack] $launched]
close $out

if {!$found} {
  error "reset_tree: no register matches $::env(RESET_SOURCES)"
}
puts "reset_tree: $found registers written to $::env(OUT)"
