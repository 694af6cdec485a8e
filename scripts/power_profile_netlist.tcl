# ============================================================================
# power_profile_netlist.tcl  Gate netlist of a stage database for simulation
# ============================================================================

read_db $::env(POWER_DB)

# Taps and other cells without signal pins have no simulation model
set block     [ord::get_db_block]
set physical  {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signal_pins 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical $master
  }
}
puts "power_profile: left out of the netlist: [join $physical {, }]"

write_verilog -remove_cells $physical $::env(POWER_NETLIST)
