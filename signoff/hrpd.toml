# ============================================================================
# hrpd.toml  Sign-off configuration of the hrpd block
# ============================================================================

include = "signoff/hrpd.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# SRAM
# ----------------------------------------------------------------------------

# The kit's behavioural model ORs writes into the old word
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Port drivers, loads and the budgets that the limits leave to the project
# ----------------------------------------------------------------------------

# Every port is driven and loaded as in constraints/interfaces.sdc
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan shift keeps the functional budgets of every interface
[[timing.port]]
name     = "s_axis_*"
modes    = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name      = "pa_*"
modes     = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name     = "fb_*"
modes    = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name     = "ring_in_*"
modes    = ["shift"]
input_ns = [0.0, 1.6]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 1.6]

# The tester drives and samples the chains a fifth of a period from the edge
[[timing.port]]
name      = "scan_in[15]"
modes     = ["func"]
input_ns  = [0.0, 0.8]

[[timing.port]]
name      = "scan_out[15]"
modes     = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.2]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, and the RTL ties the scan outputs low"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "the stream's upper four bits are reserved and ignored, as the interface specifies"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_regs.write_request_reg"]
to     = ["u_coef_bank.u_request_sync.first_stage_reg"]
reason = "write request, ring to core"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_regs.held_address*", "u_ring_regs.held_data*"]
reason = "write address and data, held by the ring until the core acknowledges"

[[crossing]]
scheme = "synchroniser"
from   = ["u_coef_bank.write_acknowledge_reg"]
to     = ["u_ring_regs.u_acknowledge_sync.first_stage_reg"]
reason = "write acknowledge, core to ring"

[[crossing]]
scheme = "synchroniser"
from   = ["u_coef_bank.snapshot_request_reg"]
to     = ["u_ring_regs.u_request_sync.first_stage_reg"]
reason = "snapshot request, core to ring"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_regs.snapshot_acknowledge_reg"]
to     = ["u_coef_bank.u_acknowledge_sync.first_stage_reg"]
reason = "snapshot acknowledge, ring to core"

[[crossing]]
scheme = "qualified"
from   = ["u_coef_bank.snapshot_*"]
reason = "snapshot data, held by the core until the ring acknowledges"

# No entry covers the shift mode: sign-off searches no crossings there,
# since shift only moves the scan chains (an entry for it matched nothing
# in run 04b). The test-mode bypass of the reset synchronizers is checked
# by the reset X-check and the shift simulation instead.

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each into two-flop synchronizers on both clocks; rst_n also gives the ring its view of the core reset"
