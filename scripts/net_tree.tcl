# ============================================================================
# net_tree.tcl  Sinks and nets of the buffer tree behind registers
# ============================================================================

# Each register whose name matches PATTERN gets a line: its name, the count
# of sinks behind its buffers and inverters, and the nets of that tree.
# scripts/def_wire_length.py adds up their routed length from the DEF.

foreach name {DB PATTERN OUT} {
  if {![info exists ::env($name)]} {
    error "net_tree: $name is not set"
  }
}
read_db $::env(DB)
set block [ord::get_db_block]

set out [open $::env(OUT) w]
set found 0
foreach inst [$block getInsts] {
  if {![regexp $::env(PATTERN) [$inst getName]]} {
    continue
  }
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  incr found

  # Walk forward through repeaters
  set nets  {}
  set sinks 0
  set front [list [$output getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lappend nets [$net getName]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[regexp {^(BUF|HB|INV)} [[[$load getInst] getMaster] getName]]} {
          foreach pin [[$load getInst] getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        } else {
          incr sinks
        }
      }
    }
    set front $next
  }
  puts $out "[$inst getName] $sinks [join $nets ,]"
}
close $out

if {!$found} {
  error "net_tree: no register matches $::env(PATTERN)"
}
puts "net_tree: $found registers written to $::env(OUT)"
