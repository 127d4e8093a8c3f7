# ------------------------------------------------------------------
# config.mk  fec_iteration synthesis settings for ORFS
# ------------------------------------------------------------------

export DESIGN_NAME     = fec_iteration
export DESIGN_NICKNAME = fec_iteration
export DESIGN_MACROS   = fakeram_256x64

include $(PROJECT_ROOT)/flow/platform.mk

# VERILOG_FILES comes from the Makefile, which also hashes them
export SDC_FILE      = $(PROJECT_ROOT)/constraints/fec_iteration.func.sdc

include $(PROJECT_ROOT)/flow/synth.mk
