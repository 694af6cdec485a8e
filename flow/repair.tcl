# ============================================================================
# repair.tcl  Electrical repair after placement
# ============================================================================

source flow/setup.tcl
read_stage 3_3_scan_stitch
estimate_parasitics -placement

# Every data port gets a buffer of its own at the pin, the scan ports that
# stitching added among them (32 ports met logic directly in run 04b)
buffer_ports -inputs -outputs

# The margins cover the step from the placement estimate to extracted
# wires, which left 289 pins over the 320 ps slew limit at SS in run 04b
repair_design -max_utilization 90 -slew_margin 20 -cap_margin 10
report_design_area

write_stage 3_4_repair
