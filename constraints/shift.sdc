# ============================================================================
# shift.sdc  Scan shift mode sign-off constraints
# ============================================================================

set clk_period      10000
set ring_clk_period 10000
set reset_bound     10000

source constraints/clocks.sdc

# Shift mode holds every scan mux on its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds the reset synchronizers in their test bypass
set_case_analysis 1 [get_ports test_mode]

source constraints/interfaces.sdc
source constraints/crossings.sdc
