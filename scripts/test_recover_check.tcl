# ============================================================================
# test_recover_check.tcl  Recovered database with every gate at RVT
# ============================================================================

# The recovery's check must refuse this database, whose setup falls far
# below its floor

source flow/backend_setup.tcl
read_stage 5_4_recover

set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP|SDF|DFF|ICG)} $name] || ![regsub {_ASAP7_75t_S?L$} $name {_ASAP7_75t_R} slower]} {
    continue
  }
  $inst swapMaster [$db findMaster $slower]
  incr swapped
}
puts "test_recover_check: $swapped gates moved to RVT"
write_stage 5_4_recover_bad
