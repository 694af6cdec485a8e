# ============================================================================
# views_flat.tcl  Port slacks of the hand-off netlist, SPEF and SDC
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
set views_out $::env(VIEWS_OUT)
set check_out $::env(VIEWS_CHECK_OUT)
set mode      $::env(VIEW_MODE)
set corner    $::env(VIEW_CORNER)
set name      hrpd_${mode}_$corner
file mkdir $check_out

sta::set_thread_count $::env(THREADS)
source scripts/port_slack.tcl

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints as an integrator reads them
# ----------------------------------------------------------------------------

set tag [string toupper $corner]
foreach vt {LVT SLVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

read_verilog $views_out/hrpd.v
link_design hrpd

read_sdc $views_out/hrpd_$mode.sdc
read_spef $views_out/hrpd_$corner.spef

report_parasitic_annotation
check_setup -verbose

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

# By arc and transition for the model correction, by port for the check
if {[info exists ::env(VIEW_ARCS)]} {
  set result $check_out/$name.flat_arcs.tsv
  set count [write_arc_slacks $result {clk ring_clk}]
  set unit arcs
} else {
  set result $check_out/$name.flat.tsv
  set count [write_port_slacks $result {clk ring_clk}]
  set unit ports
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "views_flat: $count $unit of $name timed flat, $result"
