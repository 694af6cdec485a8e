# ============================================================================
# flow.sdc  Implementation constraints, functional clocks with test ports free
# ============================================================================

# Scan enable and test mode stay free, because a clock gate whose test enable
# is held at 1 passes no edge and its registers would go untimed in the flow
set clk_period      1000
set ring_clk_period 4000

source constraints/clocks.sdc
source constraints/interfaces.sdc
source constraints/crossings.sdc
