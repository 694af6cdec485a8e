# ============================================================================
# test_check_floorplan.tcl  Floorplan check against deliberately broken inputs
# ============================================================================

set check_floorplan_library 1
source scripts/check_floorplan.tcl
source flow/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_5_place"}]
set legalized [expr {$stage ni {3_1_global_place 3_2_clone 3_3_scan_stitch}}]
read_stage $stage

set stat_file  $flow_out/synth_stat.rpt
set chain_file $flow_out/scan_chains.txt
set broken     $flow_out/check_floorplan_test
file mkdir $broken
set missed     0

proc expect_failure {what pattern} {
  set hits [lsearch -all -glob $::failures $pattern]
  if {[llength $hits]} {
    puts "caught $what: [lindex $::failures [lindex $hits 0]]"
  } else {
    puts "MISSED $what"
    incr ::missed
  }
}

# ----------------------------------------------------------------------------
# Clean design
# ----------------------------------------------------------------------------

if {[check_all $stat_file $chain_file]} {
  puts "test_check_floorplan: the clean design fails"
  exit 1
}

# ----------------------------------------------------------------------------
# Broken inputs
# ----------------------------------------------------------------------------

# Synthesized area doubled, so the outline no longer sits at 54%
set source [open $stat_file]
set text [read $source]
close $source
regexp {Chip area for module '\\hrpd': ([0-9.]+)} $text -> area
set target [open $broken/synth_stat.rpt w]
puts $target [string map [list $area [expr {2 * $area}]] $text]
close $target
set failures {}
check_outline $broken/synth_stat.rpt
expect_failure "outline" "outline:*"

# Die one site wider than the frozen outline
set failures {}
set die [[ord::get_db_block] getDieArea]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + round(0.054 * [[ord::get_db_block] getDbUnitsPerMicron])}] [$die yMax]
[ord::get_db_block] setDieArea $wider
check_outline $stat_file
expect_failure "frozen die" "outline: die*frozen*"
[ord::get_db_block] setDieArea $die

# Two neighbours swapped in the chain file
set chains [read_chains $chain_file]
set target [open $broken/scan_chains.txt w]
foreach chain $chains {
  lassign $chain index clock input output length flops
  if {$index == 0} {
    set flops [list [lindex $flops 1] [lindex $flops 0] {*}[lrange $flops 2 end]]
  }
  puts $target "chain $index $clock $input $output $length"
  puts $target [join $flops "\n"]
}
close $target
set failures {}
check_chains $broken/scan_chains.txt
expect_failure "chain order" "chains:*does not follow*"

# West macro of the first pair turned with its pins away from the channel
set failures {}
set turned [lindex [macros_by_x] 0]
$turned setPlacementStatus PLACED
$turned setOrient R0
check_macros
expect_failure "macro orientation" "macros:*R0*"

# A west stream pin moved to the east edge
set bpin [lindex [[[ord::get_db_block] findBTerm s_axis_tvalid] getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set die  [[ord::get_db_block] getDieArea]
set size [expr {[$box xMax] - [$box xMin]}]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $size}] $y0 [$die xMax] $y1
set failures {}
check_pins
expect_failure "pin side" "pins: s_axis_tvalid*"

# clk moved off the M5 track grid by 24 nm, as it stood in run 14
set bpin [lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$x0 + 24}] $y0 [expr {$x1 + 24}] $y1
set failures {}
check_pins
expect_failure "pin off the track grid" "pins: clk*off its layer's track grid"

if {$missed} {
  puts "test_check_floorplan: $missed broken inputs passed the check"
  exit 1
}
puts "test_check_floorplan: every broken input fails the check"
