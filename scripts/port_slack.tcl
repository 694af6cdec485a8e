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

# One line for each arc the block can have at a port: port, direction,
# clock, data transition, side, slack in ps, and for an output of the
# named instance the delay from its clock pin to the output pin, or "-".
# A side without a constrained path gets no line. The clock "-" stands for
# the worst path of the port where it meets no clock at its far end, such
# as a latency-free bound to a register that gets no clock arrival.
proc write_arc_slacks {file clock_ports {instance ""}} {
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
    foreach clock [concat [all_clocks] -] {
      foreach transition {rise fall} {
        foreach side {max min} {
          set through [list -${transition}_[expr {$direction eq "input" ? "from" : "to"}] $port]
          if {$clock ne "-" && $direction eq "input"} {
            lappend through -to $clock
          } elseif {$clock ne "-"} {
            lappend through -from $clock
          }
          set worst ""
          foreach path [find_timing_paths {*}$through -path_delay $side -group_path_count 1] {
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
              set worst $path
            }
          }
          if {$worst eq ""} {
            continue
          }
          set slack [get_property $worst slack]
          if {$clock eq "-"} {
            set far [get_property $worst [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
            if {$far ni {"" NULL}} {
              continue
            }
          }
          set arrival ""
          if {$instance ne "" && $direction eq "output" && $clock ne "-"} {
            foreach point [get_property $worst points] {
              if {[get_full_name [get_property $point pin]] eq "$instance/$name"} {
                set arrival [get_property $point arrival]
              }
            }
            if {$arrival eq ""} {
              error "the $side path to $name does not pass $instance/$name"
            }
          }

          # A pin query can free the paths found, so it comes after them
          set delay -
          if {$arrival ne ""} {
            set clock_pin [get_full_name [lindex [get_property $clock sources] 0]]
            set edge [get_property [get_pins $instance/$clock_pin] arrival_${side}_rise]
            set delay [format %.4f [expr {$arrival - $edge}]]
          }
          set clock_name [expr {$clock eq "-" ? "-" : [get_name $clock]}]
          puts $output [format "%-20s %-6s %-9s %-4s %-3s %12.4f %12s" $name $direction $clock_name \
            $transition $side $slack $delay]
          incr count
        }
      }
    }
  }
  close $output
  return $count
}
