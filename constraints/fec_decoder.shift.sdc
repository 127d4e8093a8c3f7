# ------------------------------------------------------------------
# fec_decoder.shift.sdc  top-level constraints, scan shift mode
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

# Times in ps, loads in fF (ASAP7 libraries)
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_clk   -period 10000 [get_ports rx_clk]

set_clock_uncertainty -setup 300.0 [get_clocks {core_clk rx_clk}]
set_clock_uncertainty -hold  8.0   [get_clocks {core_clk rx_clk}]

# ==================================================================
# Mode
# ==================================================================

# Scan shift: every scan flop takes SI and every clock gate is held open
# by its test enable, so only chain paths are timed
set_case_analysis 1 [get_ports scan_en]

# Test mode: the reset ports drive the synchronous resets directly
set_case_analysis 1 [get_ports scan_mode]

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
# Ports
# ==================================================================

# Every port takes half the shift period on the clock of its chain or
# stream. The enables reach flops of both clocks.
set core_side [at_mean_arrival core_clk]
set rx_side   [at_mean_arrival rx_clk]

set core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_outputs [get_ports {out_* alarm_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set rx_inputs    [get_ports {rx_valid rx_sor rx_type rx_data* scan_in[5]}]
set rx_outputs   [get_ports {scan_out[5]}]

set_input_delay  {*}$core_side -max 5000.0 $core_inputs
set_input_delay  {*}$core_side -min 0.0    $core_inputs
set_output_delay {*}$core_side -max 5000.0 $core_outputs
set_output_delay {*}$core_side -min 0.0    $core_outputs

set_input_delay  {*}$rx_side   -max 5000.0 $rx_inputs
set_input_delay  {*}$rx_side   -min 0.0    $rx_inputs
set_output_delay {*}$rx_side   -max 5000.0 $rx_outputs
set_output_delay {*}$rx_side   -min 0.0    $rx_outputs

set_input_delay  {*}$core_side -max 5000.0 [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core_side -min 0.0    [get_ports {scan_en scan_mode}]
set_input_delay  {*}$rx_side   -max 5000.0 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay  {*}$rx_side   -min 0.0    -add_delay [get_ports {scan_en scan_mode}]

# ==================================================================
# Resets
# ==================================================================

# In test mode each reset port drives its domain's synchronous resets
# through the bypass, so it is timed as a data input of that domain
set_input_delay  {*}$core_side -max 5000.0 [get_ports core_rst_n]
set_input_delay  {*}$core_side -min 0.0    [get_ports core_rst_n]
set_input_delay  {*}$rx_side   -max 5000.0 [get_ports rx_rst_n]
set_input_delay  {*}$rx_side   -min 0.0    [get_ports rx_rst_n]

# ==================================================================
# Clock crossings
# ==================================================================

# The Gray pointer, the cleared flag, the beat flags and the handshake
# acknowledges cross between the clocks. They are bounded to just
# under one core period rather than timed, as in functional mode.
set_max_delay 900.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 900.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]

# The bounds replace the timed checks, and the synchronizers remove any
# hold relation between the clocks
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
