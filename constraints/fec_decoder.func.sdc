# ------------------------------------------------------------------
# fec_decoder.func.sdc  top-level constraints, functional mode
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

# Times in ps, loads in fF (ASAP7 libraries)
create_clock -name core_clk -period 909  [get_ports core_clk]
create_clock -name rx_clk   -period 1111 [get_ports rx_clk]

set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -setup 33.3 [get_clocks rx_clk]
set_clock_uncertainty -hold  8.0  [get_clocks {core_clk rx_clk}]

# ==================================================================
# Mode
# ==================================================================

# Functional mode: scan shift off, so the scan multiplexers pass D and
# every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# Test mode off: the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_mode]

# ==================================================================
# Drivers, loads and derates
# ==================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register file views are typical only, so they take twice the
# OCV derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# ==================================================================
# Input stream on rx_clk
# ==================================================================

set rx_side   [at_mean_arrival rx_clk]
set rx_stream [get_ports {rx_valid rx_sor rx_type rx_data*}]

set_input_delay {*}$rx_side -max 500.0 $rx_stream
set_input_delay {*}$rx_side -min 0.0   $rx_stream

# ==================================================================
# Output stream and alarm on core_clk
# ==================================================================

set core_side [at_mean_arrival core_clk]

set_output_delay {*}$core_side -max 365.0 [get_ports out_*]
set_output_delay {*}$core_side -min 0.0   [get_ports out_*]
set_output_delay {*}$core_side -max 455.0 [get_ports alarm_*]
set_output_delay {*}$core_side -min 0.0   [get_ports alarm_*]

# ==================================================================
# Test ports
# ==================================================================

# Half of each clock's period. Chain 5 holds the receive-clock flops,
# and the enables reach flops of both clocks.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_outs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

set_input_delay  {*}$core_side -max 454.5 [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core_side -min 0.0   [get_ports {scan_en scan_mode}]
set_input_delay  {*}$rx_side   -max 555.5 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay  {*}$rx_side   -min 0.0   -add_delay [get_ports {scan_en scan_mode}]

set_input_delay  {*}$core_side -max 454.5 $core_chains
set_input_delay  {*}$core_side -min 0.0   $core_chains
set_output_delay {*}$core_side -max 454.5 $core_outs
set_output_delay {*}$core_side -min 0.0   $core_outs

set_input_delay  {*}$rx_side   -max 555.5 [get_ports {scan_in[5]}]
set_input_delay  {*}$rx_side   -min 0.0   [get_ports {scan_in[5]}]
set_output_delay {*}$rx_side   -max 555.5 [get_ports {scan_out[5]}]
set_output_delay {*}$rx_side   -min 0.0   [get_ports {scan_out[5]}]

# ==================================================================
# Asynchronous resets
# ==================================================================

# Each reset asserts asynchronously into its synchronizer, so it is
# bounded in length rather than timed against a clock edge
set_max_delay 900.0 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]

# The synchronizers remove any hold relation to the reset ports
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]

# ==================================================================
# Clock crossings
# ==================================================================

# The Gray write pointer, the cleared flag and the beat flags read
# under that pointer pass from rx_clk to core_clk. Their synchronizers
# allow one core period of skew between bits, so each path is bounded
# to just under one period rather than timed.
set_max_delay 900.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]

# The handshake acknowledges pass from core_clk to rx_clk the same way
set_max_delay 900.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]

# The bounds replace the timed checks, and the synchronizers remove any
# hold relation between the clocks
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
