# ============================================================================
# flow.sdc  Implementation constraints, functional clocks with test ports free
# ============================================================================

# Scan enable and test mode stay free, because a clock gate whose test enable
# is held at 1 passes no edge and its registers would go untimed in the flow
set clk_period      1000
set ring_clk_period 4000

# The reset ports reach past the synchronizers only through the test bypass,
# which is used under the 10 ns shift clock, so the flow bounds them to that
# period. In functional mode they reach one synchronizer stage each, which
# func.sdc bounds to the 1 ns core period at sign-off.
set reset_bound     10000

source constraints/clocks.sdc
source constraints/interfaces.sdc
source constraints/crossings.sdc

# Test mode and scan enable are held constant in both sign-off modes by case
# analysis, and the tester changes them only under the 10 ns shift clock. Their
# paths through the reset bypass and to the 8,200 scan enable pins are bounded
# to that period, so that they keep a check without binding the repair.
set_max_delay 10000 -from [get_ports {test_mode scan_en}]
