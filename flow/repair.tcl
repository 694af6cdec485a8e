# ============================================================================
# repair.tcl  Electrical repair after placement
# ============================================================================

source flow/setup.tcl
read_stage 3_3_scan_stitch
estimate_parasitics -placement

repair_design -max_utilization 90
report_design_area

write_stage 3_4_repair
