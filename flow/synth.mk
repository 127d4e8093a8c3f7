# ------------------------------------------------------------------
# synth.mk  synthesis settings shared by both levels
# ------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(PROJECT_ROOT)/flow/synth.tcl

# Register arrays are mapped to flops as the RTL is read
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_arrays.tcl

# Keep every module, so that cells can be counted per unit
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Map for speed at the slow corner: the stock adder map (FAx1, HAxp5)
# gives slow carry chains at 909 ps, so adders go to ABC as logic.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 909

# Clock gates, one for each enable that serves at least this many flops
export CLOCK_GATE_CELL     = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4

# The access, logarithm and root tables are constant, so Yosys infers
# them as read-only memories and maps them to logic. The largest holds
# 256 words of 60 bits.
export SYNTH_MEMORY_MAX_BITS = 16384
