# ------------------------------------------------------------------
# fec_iteration.shift.sdc  partition constraints, scan shift mode
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

# Times in ps, loads in fF (ASAP7 libraries)
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300.0 [get_clocks core_clk]
set_clock_uncertainty -hold  8.0   [get_clocks core_clk]

# ==================================================================
# Mode
# ==================================================================

# Scan shift: every scan flop takes SI and every clock gate is held open
# by its test enable, so only chain paths are timed
set_case_analysis 1 [get_ports scan_en]

# Test mode on. scan_mode has no load in the partition.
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

# The SRAM views are typical only, so they take twice the OCV derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ==================================================================
# Ports on core_clk
# ==================================================================

# Every port takes half the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set inputs  [get_ports {core_rst_n in_* cfg_* scan_en scan_mode scan_in*}]
set outputs [all_outputs]

set_input_delay  {*}$outside -max 5000.0 $inputs
set_input_delay  {*}$outside -min 0.0    $inputs
set_output_delay {*}$outside -max 5000.0 $outputs
set_output_delay {*}$outside -min 0.0    $outputs
