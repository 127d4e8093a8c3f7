# ------------------------------------------------------------------
# fec_iteration.func.sdc  partition constraints, functional mode
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

# Times in ps, loads in fF (ASAP7 libraries)
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -hold  8.0  [get_clocks core_clk]

# ==================================================================
# Mode
# ==================================================================

# Functional mode: scan shift off, so the scan multiplexers pass D and
# every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# Test mode off. scan_mode has no load in the partition.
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

# The SRAM views are typical only, so they take twice the OCV derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ==================================================================
# Ports on core_clk
# ==================================================================

# Spine budget. A row leaves a partition's output register, crosses one
# spine register in the 12 um channel and enters the next partition's
# input register, so each port path takes one cycle:
#   909 ps - 27.3 ps setup uncertainty       = 881.7 ps
#   less about 40 ps of channel wire         = 841.7 ps
#   half of it on each side of the pin       = 420.9 ps
# The partition's own side is 909 - 27.3 - 460 = 421.7 ps, and the
# port delay of 460 ps covers the spine register and the channel.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set stream_inputs  [get_ports {core_rst_n in_* cfg_*}]
set stream_outputs [get_ports {out_* cnt_*}]
set test_inputs    [get_ports {scan_en scan_mode scan_in*}]
set test_outputs   [get_ports {scan_out*}]

set_input_delay  {*}$outside -max 460.0 $stream_inputs
set_input_delay  {*}$outside -min 0.0   $stream_inputs
set_output_delay {*}$outside -max 460.0 $stream_outputs
set_output_delay {*}$outside -min 0.0   $stream_outputs

# Test ports take half the period
set_input_delay  {*}$outside -max 454.5 $test_inputs
set_input_delay  {*}$outside -min 0.0   $test_inputs
set_output_delay {*}$outside -max 454.5 $test_outputs
set_output_delay {*}$outside -min 0.0   $test_outputs
