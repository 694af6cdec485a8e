# ============================================================================
# setup.tcl  Slow-corner views, threads and wire model for every stage
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
set flow_out  $::env(FLOW_OUT)

set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Liberty at SS, kit cells first so that the session's units are ps and fF
# ----------------------------------------------------------------------------

# RVT only times the cells of the power recovery stage, since no earlier
# stage has an RVT master in its database
foreach vt {LVT SLVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Design settings, once a design is linked
# ----------------------------------------------------------------------------

# Fractional drives crowd the pins, DFFHQx4 has no scan twin, and the
# negative-edge, set-reset and clock-gate cells are placed by hand only.
# Signals stay on M2 to M7, because M8 and M9 carry only power.
# The signal wire RC replaces the kit's with the fit of scripts/rc_fit.tcl
# to run 06's extraction. The kit's values read setup 36 ps better than the
# extracted routes on the worst paths.
proc design_settings {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7* SDFL*_ASAP7* ICG*_ASAP7*}
  source $::platform/setRC.tcl
  set_wire_rc -signal -resistance 3.2281e-02 -capacitance 2.0737e-01
  set_routing_layers -signal M2-M7 -clock M4-M7
  read_sdc constraints/flow.sdc
}

# ----------------------------------------------------------------------------
# Stage checkpoints
# ----------------------------------------------------------------------------

proc read_stage {name} {
  read_db $::flow_out/$name.odb
  design_settings
}

# Cells added by a stage join the supply nets before the checkpoint
proc write_stage {name} {
  global_connect
  write_db $::flow_out/$name.odb
}
