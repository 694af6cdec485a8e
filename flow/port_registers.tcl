# ============================================================================
# port_registers.tcl  Port registers and their clock arrivals
# ============================================================================

# Rising-edge arrival at a clock pin for each clock and corner in ps,
# midway between the early and the late path
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
        dict lappend times $clock,$corner [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  set found [dict create]
  dict for {key values} $times {
    lassign [split $key ,] clock corner
    dict set found $clock $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $found
}

proc is_register {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

proc registers_behind {net direction} {
  set found {}
  set seen [dict create]
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set wanted [expr {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        set inst [$iterm getInst]
        if {!$wanted || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[is_register $inst]} {
          lappend found [string map {\\ {}} [$inst getName]]
          continue
        }
        foreach other [$inst getITerms] {
          set onward [expr {$direction eq "input" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$onward && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Registers found through the logic between a port and its first or last
# flops, with their ports. Scan enable and test mode are constant in every
# sign-off mode, and the resets are bounded crossings, so they have no port
# registers.
proc port_registers {block} {
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|test_mode)$} $name] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
    foreach register [registers_behind [$bterm getNet] $direction] {
      dict lappend registers $register $name
    }
  }
  return $registers
}
