# ============================================================================
# crossings.sdc  Bounds on clock-domain crossings and asynchronous resets
# ============================================================================

# The crossings and the reset ports are bounded to one core period, with no
# hold check, so that a synchronizer's first stage sees its data within a cycle
set crossing_bound 1000

# ----------------------------------------------------------------------------
# Ring to core
# ----------------------------------------------------------------------------

# Write request and snapshot acknowledge are synchronized in the core. The
# held address and data are decoded into registers that load while the
# synchronized request is low, so they must settle within one core period,
# before the request reaches its second stage.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous crossing, no common edge for a hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Core to ring
# ----------------------------------------------------------------------------

# Write acknowledge, snapshot request and held snapshot data are synchronized
# or qualified in the ring, so only their skew is bounded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous crossing, no common edge for a hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set reset_ports [get_ports {rst_n ring_rst_n}]

# Both resets enter two-flop synchronizers on each clock, and in test mode
# they reach the registers directly, so they are bounded but not held. Each
# mode file sets the bound.
set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports
# Asynchronous inputs have no launching edge for a hold check
set_false_path -hold -from $reset_ports
