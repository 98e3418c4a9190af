# ----------------------------------------------------------------------------
# common.sdc : ports, derates and clock crossings of pme
# ----------------------------------------------------------------------------

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set net_outside  [at_mean_arrival net_clk]

# Network stream, on net_clk
set net_delay   650.0
set net_inputs  [get_ports {net_in_valid net_in_config net_in_data[*] net_out_ready}]
set net_outputs [get_ports {net_in_ready net_out_valid net_out_data[*]}]
set_input_delay  {*}$net_outside -max $net_delay $net_inputs
set_input_delay  {*}$net_outside -min $net_delay $net_inputs
set_output_delay {*}$net_outside -max $net_delay $net_outputs
set_output_delay {*}$net_outside -min $net_delay $net_outputs

# FFT link, on clk
set fft_delay   375.0
set fft_inputs  [get_ports {fft_tx_credit fft_rx_valid fft_rx_last fft_rx_data[*]}]
set fft_outputs [get_ports {fft_tx_valid fft_tx_last fft_tx_data[*] fft_rx_credit}]
set_input_delay  {*}$core_outside -max $fft_delay $fft_inputs
set_input_delay  {*}$core_outside -min $fft_delay $fft_inputs
set_output_delay {*}$core_outside -max $fft_delay $fft_outputs
set_output_delay {*}$core_outside -min $fft_delay $fft_outputs

# Resets come from a register of their own clock at chip level and travel as
# far as that clock's interface, so each takes its interface's budget
set_input_delay {*}$core_outside -max $fft_delay [get_ports rst_n]
set_input_delay {*}$core_outside -min $fft_delay [get_ports rst_n]
set_input_delay {*}$net_outside  -max $net_delay [get_ports net_rst_n]
set_input_delay {*}$net_outside  -min $net_delay [get_ports net_rst_n]

# Scan chains 0 to 7 on clk and chain 8 on net_clk. They shift only in shift
# mode, but are timed in both, so that no port or first scan flop is left
# untimed. A quarter of the period is left to the tester.
set core_scan_delay [expr {0.25 * $core_period}]
set net_scan_delay  [expr {0.25 * $net_period}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max $core_scan_delay $core_scan_in
set_input_delay  {*}$core_outside -min 0.0              $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_outside -min 0.0              $core_scan_out
set_input_delay  {*}$net_outside  -max $net_scan_delay  [get_ports {scan_in[8]}]
set_input_delay  {*}$net_outside  -min 0.0              [get_ports {scan_in[8]}]
set_output_delay {*}$net_outside  -max $net_scan_delay  [get_ports {scan_out[8]}]
set_output_delay {*}$net_outside  -min 0.0              [get_ports {scan_out[8]}]

# ============================================================================
# Crossings between clk and net_clk
# ============================================================================

# The domains meet only at the two asynchronous FIFOs and the reset
# handshake. Gray pointers and handshake signals each enter a sync_cell, and
# a FIFO word is read across only after the write pointer that covers it has
# been synchronized. A bound of the smaller period keeps the bits of a
# pointer within one sample of each other and every word settled before its
# pointer arrives. Hold has no meaning between asynchronous clocks.
set crossing_bound [expr {min($core_period, $net_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks net_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks net_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks net_clk]
set_false_path -hold -from [get_clocks net_clk] -to [get_clocks clk]
