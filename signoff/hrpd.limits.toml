# hrpd.limits.toml - Lodwar-HRPD block targets, as specified

kind = "block"
kit  = "asap7"

# Ceiling: twice the planned 49,000 placed cells
cells = 98000

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x64 = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.100, 0.100]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.100, 0.100]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# West forward stream
[[timing.port]]
name     = "s_axis_*"
modes    = ["func"]
input_ns = [0.0, 0.4]

# East phase-cell codes, phase word and valid
[[timing.port]]
name      = "pa_*"
modes     = ["func"]
output_ns = [0.0, 0.45]

# South feedback receiver
[[timing.port]]
name     = "fb_*"
modes    = ["func"]
input_ns = [0.0, 0.5]

# North register ring
[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 1.6]

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# Forward latency, input port register to output port register: at most
# 25 cycles, frozen at RTL freeze at 17
[[goal]]
figure = "bench_forward_latency_cycles"
min    = 17
max    = 17

# Forward latency is the same in every run
[[goal]]
figure = "forward_latency_spread"
value  = "bench_max_forward_latency_cycles - bench_min_forward_latency_cycles"
max    = 0

# Forward throughput, one sample every cycle
[[goal]]
figure = "bench_forward_samples_per_cycle"
min    = 1.0

# One estimation iteration at the largest feedback offset
[[goal]]
figure = "bench_iteration_cycles"
max    = 4450

# Outline frozen at RTL freeze: 2:1 at 54% starting utilization,
# die 245.70 x 123.93 um
[[goal]]
figure = "die_area_um2"
min    = 30449
max    = 30450

# Power at the sign-off workload: at most 55.0 mW, 10% below the 61.3 mW
# of release 1.1
[[goal]]
figure = "power_mw"
max    = 55.0
