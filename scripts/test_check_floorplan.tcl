# ============================================================================
# test_check_floorplan.tcl  Floorplan check against deliberately broken inputs
# ============================================================================

set check_floorplan_library 1
source scripts/check_floorplan.tcl
source flow/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_5_place"}]
set legalized [expr {$stage ni $unlegalized_stages}]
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

# Synthesized area doubled, far above the outline's 54%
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

# Frozen netlist figure that no longer gives 54% of the core
set frozen $frozen_netlist_um2
set frozen_netlist_um2 [expr {1.1 * $frozen}]
set failures {}
check_outline $stat_file
expect_failure "frozen netlist" "outline: the frozen netlist*"
set frozen_netlist_um2 $frozen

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

# The row segment west of the third macro rebuilt ten sites longer, so that
# it runs into the halo
set block [ord::get_db_block]
set macro [lindex [macros_by_x] 2]
set macro_box [$macro getBBox]
set row ""
foreach candidate [$block getRows] {
  set box [$candidate getBBox]
  if {[$box yMin] >= [$macro_box yMin] && [$box yMax] <= [$macro_box yMax] && [$box xMax] <= [$macro_box xMin]
      && ($row eq "" || [$box xMax] > [[$row getBBox] xMax])} {
    set row $candidate
  }
}
set row_name [$row getName]
set site     [$row getSite]
lassign [$row getOrigin] x y
set orient    [$row getOrient]
set direction [$row getDirection]
set sites     [$row getSiteCount]
set spacing   [$row getSpacing]
odb::dbRow_destroy $row
odb::dbRow_create $block $row_name $site $x $y $orient $direction [expr {$sites + 10}] $spacing
set failures {}
check_row_keepouts
expect_failure "row in a halo" "keep-out: row $row_name enters the halo of [$macro getName] *"

# A buffer moved into the pair channel, half a micron in front of the pins
# of the third macro. The cell half is called directly, so that the stitched
# database of CI shows it failing too.
set buffer ""
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && [regexp {^[A-Za-z0-9_.]+$} [$inst getName]]} {
    set buffer $inst
    break
  }
}
set dbu        [$block getDbUnitsPerMicron]
set row_pitch  [expr {round(0.270 * $dbu)}]
set site_pitch [expr {round(0.054 * $dbu)}]
set core       [$block getCoreArea]
set x [expr {[$macro_box xMax] + 10 * $site_pitch}]
set middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
set y [expr {[$core yMin] + $row_pitch * (($middle - [$core yMin]) / $row_pitch)}]
$buffer setLocation $x $y
$buffer setOrient R0
$buffer setPlacementStatus PLACED
set failures {}
check_cell_keepouts
expect_failure "cell in a halo" "keep-out: [$buffer getName] (*) enters the halo of [$macro getName] *"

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
