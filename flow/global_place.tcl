# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================

source flow/setup.tcl
read_stage 2_3_pdn

# Timing-driven repair inside placement stays virtual, because its buffers
# would join no region and be pushed out of the bands
global_placement \
  -timing_driven \
  -keep_resize_below_overflow 0 \
  -density $::env(PLACE_DENSITY) \
  -pad_left 1 \
  -pad_right 1

write_stage 3_1_global_place
