# ============================================================================
# placement_boxes.tcl  Dumps the die, the instances and their boxes
# ============================================================================
# Run as: openroad -exit scripts/placement_boxes.tcl, with DB and BOXES set

read_db $::env(DB)

set block [ord::get_db_block]
set out   [open $::env(BOXES) w]
set scale [expr {double([$block getDbUnitsPerMicron])}]

set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] \
  [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" [[$inst getMaster] getType] [$inst getName] \
    [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}
close $out
