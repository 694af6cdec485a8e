# ============================================================================
# backend_setup.tcl  Two-corner views and settings after placement
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
set flow_out  $::env(FLOW_OUT)

set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Liberty at SS and FF
# ----------------------------------------------------------------------------

# SS times setup and hold, FF hold. The SRAM has only its typical view,
# which stands in at both corners under the SDC's SRAM derate. Reading it
# for the second corner warns that the library exists, which is expected.
# RVT is read for the cells of the power recovery stage. Before that stage
# the database holds no RVT master, so OpenROAD marks those Liberty cells
# dont-use (ORD-2056) and no repair can place them.
define_corners ss ff
suppress_message STA 1140
foreach {corner tag} {ss SS ff FF} {
  foreach vt {LVT SLVT RVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

# ----------------------------------------------------------------------------
# Design settings
# ----------------------------------------------------------------------------

# The cell bans, signal wire model and layers are those of the placement
# stages. The clock wire RC is the fit of scripts/rc_fit.tcl to run 06's
# extracted clock nets, in place of the kit's clock value and of M5 alone.
# Once the tree stands, the SDC is read with clock_tree_built set, so that
# the port budgets count from the mean arrival at the registers.
proc design_settings {tree_built {sdc 1}} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7* SDFL*_ASAP7* ICG*_ASAP7*}
  # Hold repair needs the delay cells, which the fractional-drive ban takes
  # too, because the ring clock's 100 ps hold uncertainty on the scan input
  # asks for some 120 ps that BUFx2 gives in steps of 10 ps
  unset_dont_use {HB*xp67_ASAP7*}
  source $::platform/setRC.tcl
  set_wire_rc -signal -resistance 3.2281e-02 -capacitance 2.0737e-01
  set_wire_rc -clock  -resistance 2.9798e-02 -capacitance 1.3512e-01
  set_routing_layers -signal M2-M7 -clock M4-M7
  set ::clock_tree_built $tree_built
  if {$sdc} {
    read_sdc constraints/flow.sdc
  }
}

# ----------------------------------------------------------------------------
# Stage checkpoints
# ----------------------------------------------------------------------------

# A stage that times on parasitics it reads or estimates afterwards reads
# the SDC only then (sdc 0 here), because the port budgets take their
# reference register from the clock arrivals at the time the SDC is read
proc read_stage {name {tree_built 1} {sdc 1}} {
  read_db $::flow_out/$name.odb
  design_settings $tree_built $sdc
}

proc write_stage {name} {
  global_connect
  write_db $::flow_out/$name.odb
}

# Worst and total negative slack by corner, in ps
proc report_corners {label} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup WNS %7.1f TNS %10.1f, hold WNS %7.1f TNS %10.1f" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
