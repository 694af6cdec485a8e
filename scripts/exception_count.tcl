# ============================================================================
# exception_count.tcl  Endpoints covered by each timing exception, by mode
# ============================================================================

set this_script [file normalize [info script]]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set tag exception_count

# The sign-off modes of signoff/hrpd.toml, as pairs of name and SDC
set modes {func constraints/func.sdc shift constraints/shift.sdc}
if {[info exists ::env(EXCEPTION_MODES)]} {
  set modes $::env(EXCEPTION_MODES)
}

# Path exceptions are held back while the paths are counted, and constants
# and disabled arcs are applied at once, as the mode reads them
set held_commands    {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set applied_commands {set_case_analysis set_disable_timing}

# ----------------------------------------------------------------------------
# Reading the mode
# ----------------------------------------------------------------------------

# File and line of the SDC command that is being read
proc sdc_site {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] ne $::this_script} {
      return [file tail [dict get $frame file]]:[dict get $frame line]
    }
  }
  return unknown
}

proc record {command arguments} {
  lappend ::commands [list $command [sdc_site] $arguments]
  if {$command in $::applied_commands} {
    ::sdc_$command {*}$arguments
  }
}

# Readable form of an argument list that holds timer objects
proc object_names {words} {
  lmap word $words {
    if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> kind]} {
      if {$kind eq "Clock"} { get_name $word } else { get_full_name $word }
    } else {
      set word
    }
  }
}

proc describe {command arguments} {
  set text $command
  foreach word $arguments {
    set names [object_names $word]
    append text " " [expr {[llength $names] > 1 ? "{$names}" : $names}]
  }
  return $text
}

# ----------------------------------------------------------------------------
# Counting
# ----------------------------------------------------------------------------

# The searches and the path side that an exception acts on
proc searches {command arguments} {
  set filter {}
  set groups {}
  set setup 0
  set hold 0
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      lappend filter $word [lindex $arguments [incr at]]
    } elseif {$word eq "-group"} {
      lappend groups [get_clocks [lindex $arguments [incr at]]]
    } elseif {$word in {-name -comment}} {
      incr at
    } elseif {$word eq "-setup"} {
      set setup 1
    } elseif {$word eq "-hold"} {
      set hold 1
    }
  }
  switch -- $command {
    set_max_delay { set side max }
    set_min_delay { set side min }
    default       { set side [expr {$setup && !$hold ? "max" : ($hold && !$setup ? "min" : "min_max")}] }
  }
  if {$command ne "set_clock_groups"} {
    return [list $side [list $filter]]
  }

  # Clock groups cut every path between two different groups
  if {[llength $groups] == 1} {
    lappend groups [lmap clock [all_clocks] { if {$clock in [lindex $groups 0]} continue; set clock }]
  }
  set filters {}
  foreach launch $groups {
    foreach capture $groups {
      if {$launch ne $capture} {
        lappend filters [list -from $launch -to $capture]
      }
    }
  }
  return [list $side $filters]
}

# Unconstrained paths are searched too, because the reset ports carry no
# input delay and are timed only under their own bound
proc path_ends {side filter} {
  sta::find_timing_paths -unconstrained -path_delay $side -group_path_count 100000000 \
    -endpoint_path_count 1 {*}$filter
}

proc clock_name {clock} {
  expr {$clock in {NULL {}} ? "" : [get_name $clock]}
}

# Endpoint pins, and those of paths launched and captured by one clock
proc covered {side filters} {
  set pins [dict create]
  set inside_registers [dict create]
  set inside_ports [dict create]
  foreach filter $filters {
    foreach end [path_ends $side $filter] {
      set pin [get_full_name [$end pin]]
      dict set pins $pin 1
      set launch [clock_name [get_property $end startpoint_clock]]
      set capture [clock_name [get_property $end endpoint_clock]]
      if {$launch eq "" || $launch ne $capture} {
        continue
      }
      if {[[get_property $end startpoint] is_top_level_port]} {
        dict set inside_ports $pin 1
      } else {
        dict set inside_registers $pin 1
      }
    }
  }
  list [dict size $pins] [dict size $inside_registers] [dict size $inside_ports]
}

# Endpoints launched and captured by each clock, with the worst path bounded
# by a delay exception marked
proc inside_clock {clock side} {
  set pins [dict create]
  foreach end [sta::find_timing_paths -path_delay $side -from $clock -to $clock \
                 -group_path_count 100000000 -endpoint_path_count 1] {
    dict set pins [get_full_name [$end pin]] [$end is_path_delay]
  }
  return $pins
}

# ----------------------------------------------------------------------------
# One mode, in a session of its own
# ----------------------------------------------------------------------------

proc count_mode {mode sdc} {
  global tag

  uplevel #0 {source flow/setup.tcl}
  read_db $::flow_out/$::stage.odb
  if {![string match {[1-3]_*} $::stage]} {
    set ::clock_tree_built 1
  }

  foreach command [concat $::held_commands $::applied_commands] {
    rename ::$command ::sdc_$command
    proc ::$command {args} "record $command \$args"
  }
  set ::commands {}
  uplevel #0 [list source $sdc]

  foreach clock [all_clocks] {
    foreach side {max min} {
      set before($clock,$side) [inside_clock $clock $side]
    }
  }

  foreach entry $::commands {
    lassign $entry command site arguments
    if {$command in $::applied_commands} {
      puts [join [list $tag constant $mode $site [describe $command $arguments]] \t]
      continue
    }
    lassign [searches $command $arguments] side filters
    lassign [covered $side $filters] count registers ports
    puts [join [list $tag exception $mode $site $side $count $registers $ports [describe $command $arguments]] \t]
  }

  # Exceptions take effect in the order that the mode gave them. The timer
  # reads the caller's command as a list to find the SDC line, which an
  # expanded argument would break.
  foreach entry $::commands {
    lassign $entry command site arguments
    if {$command in $::held_commands} {
      eval [linsert $arguments 0 ::sdc_$command]
    }
  }

  foreach clock [all_clocks] {
    foreach side {max min} {
      set after [inside_clock $clock $side]
      set lost 0
      foreach pin [dict keys $before($clock,$side)] {
        if {![dict exists $after $pin]} {
          incr lost
        }
      }
      set bounded [llength [lsearch -all -exact [dict values $after] 1]]
      puts [join [list $tag inside $mode [get_name $clock] $side [dict size $before($clock,$side)] \
                    [dict size $after] $lost $bounded] \t]
    }
  }
  puts [join [list $tag done $mode] \t]
}

if {[info exists ::env(EXCEPTION_MODE)]} {
  if {[catch { count_mode $::env(EXCEPTION_MODE) $::env(EXCEPTION_SDC) } message]} {
    puts "$tag: FAIL $::env(EXCEPTION_MODE): $message"
    exit 1
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Every mode
# ----------------------------------------------------------------------------

set failures {}
set mode_names {}
set rows [dict create]
set constants [dict create]
set inside {}
foreach {mode sdc} $modes {
  lappend mode_names $mode
  if {![file readable $sdc]} {
    lappend failures "$mode: $sdc is missing"
    continue
  }
  set ::env(EXCEPTION_MODE) $mode
  set ::env(EXCEPTION_SDC) $sdc
  set status [catch { exec openroad -no_init -no_splash -exit $this_script 2>@1 } output]
  set done 0
  foreach line [split $output \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne $tag} {
      if {[string match "$tag: FAIL*" $line]} {
        lappend failures [string range $line [string length "$tag: FAIL "] end]
      }
      continue
    }
    switch -- [lindex $fields 1] {
      exception {
        lassign $fields - - - site side count registers ports text
        set texts [expr {[dict exists $rows $site text] ? [dict get $rows $site text] : {}}]
        if {$text ni $texts} {
          lappend texts $text
        }
        dict set rows $site text $texts
        dict set rows $site side $side
        dict set rows $site count $mode $count
        dict set rows $site inside $mode [expr {$registers + $ports}]
        if {$registers + $ports > 0} {
          lappend failures "$site excepts $registers register and $ports port endpoints inside one clock in $mode ($text)"
        }
      }
      constant {
        lassign $fields - - - site text
        dict set constants $site [list $mode $text]
      }
      inside {
        lassign $fields - - - clock side before after lost bounded
        lappend inside [list $mode $clock $side $before $after $lost $bounded]
        if {$lost || $bounded} {
          lappend failures "$mode: $lost $clock to $clock endpoints ($side) lost and $bounded bounded by an exception"
        }
      }
      done {
        set done 1
      }
    }
  }
  if {$status || !$done} {
    lappend failures "$mode: the count did not finish ([lindex [split [string trim $output] \n] end])"
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set header [format "%-28s %-8s" site side]
foreach mode $mode_names {
  append header [format " %8s" $mode]
}
puts "$header  exception"
set totals [dict create]
dict for {site row} $rows {
  set line [format "%-28s %-8s" $site [dict get $row side]]
  set matched 0
  foreach mode $mode_names {
    if {[dict exists $row count $mode]} {
      set count [dict get $row count $mode]
      dict incr totals $mode $count
      incr matched $count
    } else {
      set count -
    }
    append line [format " %8s" $count]
  }
  puts "$line  [join [dict get $row text] { | }]"
  if {!$matched} {
    lappend failures "$site matches no endpoint in any mode ([lindex [dict get $row text] 0])"
  }
}
set line [format "%-37s" total]
foreach mode $mode_names {
  append line [format " %8s" [expr {[dict exists $totals $mode] ? [dict get $totals $mode] : 0}]]
}
puts $line

puts ""
puts [format "%-28s %-8s  %s" site mode constant]
dict for {site entry} $constants {
  puts [format "%-28s %-8s  %s" $site {*}$entry]
}

puts ""
puts [format "%-8s %-10s %-5s %10s %10s %6s %8s" mode clock side before after lost bounded]
foreach entry $inside {
  puts [format "%-8s %-10s %-5s %10d %10d %6d %8d" {*}$entry]
}

puts ""
if {![dict size $rows] && ![llength $failures]} {
  lappend failures "no path exception was read"
}
foreach failure $failures {
  puts "$tag: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "$tag: [dict size $rows] path exceptions and [dict size $constants] constants,\
  none inside one clock"
