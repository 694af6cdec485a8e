# ============================================================================
# port_slack.tcl  Worst setup and hold slack at each data port
# ============================================================================

# One line a port: name, direction, setup and hold slack in ps, or "none"
# where no constrained path meets the port. An input's slack is the worst
# of the paths that start at it, an output's that of the paths ending there.
proc write_port_slacks {file clock_ports} {
  set output [open $file w]
  set count 0
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set direction [sta::port_direction $port]
    if {$direction ni {input output}} {
      continue
    }
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach side {max min} {
      set worst none
      foreach path [find_timing_paths $through $port -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks [expr {$worst eq "none" ? $worst : [format %.1f $worst]}]
    }
    puts $output [format "%-20s %-6s %10s %10s" $name $direction {*}$slacks]
    incr count
  }
  close $output
  return $count
}
