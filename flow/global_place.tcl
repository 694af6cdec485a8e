# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================

source flow/setup.tcl
read_stage 2_3_pdn

global_placement \
  -timing_driven \
  -density $::env(PLACE_DENSITY) \
  -pad_left 1 \
  -pad_right 1

write_stage 3_1_global_place
