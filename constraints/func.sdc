# ============================================================================
# func.sdc  Functional mode sign-off constraints
# ============================================================================

set clk_period      1000
set ring_clk_period 4000
set reset_bound     1000

source constraints/clocks.sdc

# Functional mode holds scan shift and the test reset bypass off
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds scan shift and the test reset bypass off
set_case_analysis 0 [get_ports test_mode]

source constraints/interfaces.sdc
source constraints/crossings.sdc
