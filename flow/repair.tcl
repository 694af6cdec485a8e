# ============================================================================
# repair.tcl  Electrical repair after placement
# ============================================================================

source flow/setup.tcl
read_stage 3_3_scan_stitch
estimate_parasitics -placement

# Every data port gets a buffer of its own at the pin, the scan ports that
# stitching added among them (32 ports met logic directly in run 04b)
buffer_ports -inputs -outputs

# No slew or capacitance margin here: with a 20% slew margin the repeater
# chain of the LMS write enable grew from 4 to 17 buffers in series, and the
# clock tree stage ended 72 ps short on it (run 05, stopped at routing).
# The ECO stage repairs slew and capacitance on the extracted wires instead.
repair_design -max_utilization 90
report_design_area

write_stage 3_4_repair
