# ============================================================================
# interfaces.sdc  Port drivers, loads and budgets by interface
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set port_driver   BUFx4_ASAP7_75t_L
set port_load_ff  5.0

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load_ff [all_outputs]

# ----------------------------------------------------------------------------
# Reference points
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# West forward stream
# ----------------------------------------------------------------------------

set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$core_reference -max 400 $stream_inputs
set_input_delay {*}$core_reference -min 0   $stream_inputs

# ----------------------------------------------------------------------------
# East phase-cell drivers
# ----------------------------------------------------------------------------

set code_outputs [get_ports {pa_code[*] pa_phase[*] pa_valid}]
set_output_delay {*}$core_reference -max 450 $code_outputs
set_output_delay {*}$core_reference -min 0   $code_outputs

# ----------------------------------------------------------------------------
# South feedback receiver
# ----------------------------------------------------------------------------

set feedback_inputs [get_ports {fb_i[*] fb_q[*]}]
set_input_delay {*}$core_reference -max 500 $feedback_inputs
set_input_delay {*}$core_reference -min 0   $feedback_inputs

# ----------------------------------------------------------------------------
# North register ring
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay  {*}$ring_reference -max 1600 $ring_inputs
set_input_delay  {*}$ring_reference -min 0    $ring_inputs
set_output_delay {*}$ring_reference -max 1600 $ring_outputs
set_output_delay {*}$ring_reference -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# North test ports
# ----------------------------------------------------------------------------

# The tester drives and samples the test ports at a fifth of the core period
set test_delay [expr {$clk_period / 5.0}]

set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -max $test_delay $test_controls
set_input_delay {*}$core_reference -min 0           $test_controls

set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chains $chain
}
set core_scan_inputs  [get_ports [lmap chain $core_chains {string cat scan_in\[ $chain \]}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat scan_out\[ $chain \]}]]
set_input_delay  {*}$core_reference -max $test_delay $core_scan_inputs
set_input_delay  {*}$core_reference -min 0           $core_scan_inputs
set_output_delay {*}$core_reference -max $test_delay $core_scan_outputs
set_output_delay {*}$core_reference -min 0           $core_scan_outputs

# The last chain runs on the ring clock
set ring_test_delay [expr {$ring_clk_period / 5.0}]
set_input_delay  {*}$ring_reference -max $ring_test_delay [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_reference -min 0                [get_ports {scan_in[15]}]
set_output_delay {*}$ring_reference -max $ring_test_delay [get_ports {scan_out[15]}]
set_output_delay {*}$ring_reference -min 0                [get_ports {scan_out[15]}]
