# ============================================================================
# cts.tcl  Clock trees, port budgets and repair at both corners
# ============================================================================

source flow/backend_setup.tcl
read_stage 3_5_place 0

set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder gives macros a tree of their own only where a clock net
# drives macros and registers together. Each SRAM clock pin hangs alone on
# the output of its wrapper's ICG, which is a register sink of the main
# tree, so the pins stay connected. A netlist that breaks this stops here.
set sram_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set loads   [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set driver  [[[lindex $drivers 0] getInst] getMaster]
  if {[llength $loads] != 1 || ![string match ICG* [$driver getName]]} {
    error "cts: [$inst getName]/clk shares [$net getName] with [expr {[llength $loads] - 1}] other sinks behind [$driver getName]"
  }
  incr sram_pins
}
puts "cts: $sram_pins SRAM clock pins, each alone behind its own ICG"

# ============================================================================
# Tree
# ============================================================================

# The clk pin stands at the middle of the north edge, and the builder's
# H-tree from there is the balanced trunk to the quadrants. Clock wires are
# estimated with the fitted clock RC of the design settings, and the tree
# uses BUFx12 class buffers in LVT, like the flops.
#
# No dummy loads are added. The builder hung 592 of them on the leaf nets
# to even out branch loads, which cost 0.75 mW of the tree's 8.4 mW at TT
# and bought 2.4 ps of register spread. Larger leaf clusters would save far
# more, but 30-sink clusters took flop clock slew past the 60 ps limit at TT
# (runs/18_clock_tree.rst), so the builder keeps its own clustering.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

detailed_placement
estimate_parasitics -placement
report_cts

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets now count from the mean register arrival at every corner
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement

foreach corner {ss ff} {
  report_clock_skew -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}
report_corners "cts before repair"

# ============================================================================
# Repair at SS and FF
# ============================================================================

# The setup margin covers part of the step from the placement estimate to
# the extracted routes: in run 04 setup went from -0.2 ps here to -37.2 ps
# at sign-off. Hold keeps a small margin: a 15 ps margin took 1,075 hold
# buffers in run 05 against 134 in run 04, and the ECO stage repairs the
# few hold misses of the extracted wires with some 100 buffers.
set setup_margin 15
set hold_margin  5

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 90 -max_iterations 1500
repair_timing -hold  -hold_margin  $hold_margin -max_buffer_percent 40 -max_utilization 90

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "cts after repair"
report_design_area

write_stage 4_1_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $flow_out/cts_timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -scenes ss -group_path_count 10 -digits 1 >> $report
foreach corner {ss ff} {
  report_clock_skew -scenes $corner -digits 1 >> $report
}
