# ============================================================================
# views.tcl  Hand-off constraints, abstract and netlists of one mode
# ============================================================================

source flow/backend_setup.tcl

set mode      $::env(VIEW_MODE)
set views_out $::env(VIEWS_OUT)
file mkdir $views_out

read_db $flow_out/6_final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints with resolved reference pins
# ----------------------------------------------------------------------------

# The port budgets name a register near the mean clock arrival through
# at_mean_arrival of the sign-off installation, which an integrator does not
# have. With both corners and their parasitics loaded it picks the register
# nearest the mean at SS and FF alike, and write_sdc keeps it as a plain
# -reference_pin.
read_spef -corner ss $flow_out/6_final.spef
read_spef -corner ff $flow_out/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set written $views_out/hrpd_$mode.sdc.tmp
write_sdc -no_timestamp -digits 4 $written

set input [open $written]
set text [read $input]
close $input
file delete $written

set output [open $views_out/hrpd_$mode.sdc w]
puts $output "# hrpd_$mode.sdc  Constraints of hrpd in $mode mode, written by flow/views.tcl"
puts $output "# from constraints/$mode.sdc, where each exception carries its reason"
puts -nonewline $output $text
close $output

# ----------------------------------------------------------------------------
# Abstract and netlists, from the functional session only
# ----------------------------------------------------------------------------

if {$mode ne "func"} {
  puts "views: hrpd_$mode.sdc written"
  exit
}

# Every layer over the block is obstructed whole. M9 holds nothing but the
# power pins, so its obstruction is dropped to leave the pins open to the top.
set written $views_out/hrpd.lef.tmp
write_abstract_lef -bloat_occupied_layers $written

set input [open $written]
set text [read $input]
close $input
file delete $written

set dropped [regsub {\n    LAYER M9 ;\n     RECT [^\n]*;} $text {} text]
if {$dropped != 1} {
  puts "views: FAIL, the abstract has no single M9 obstruction to drop"
  exit 1
}
set output [open $views_out/hrpd.lef w]
puts -nonewline $output $text
close $output

# Taps and fill have no function. Tie cells stay in both netlists, because
# they drive the constant nets.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views_out/hrpd.v
write_verilog -include_pwr_gnd $views_out/hrpd_physical.v

puts "views: hrpd_$mode.sdc, hrpd.lef, hrpd.v and hrpd_physical.v written"
