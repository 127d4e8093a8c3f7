# ------------------------------------------------------------------
# config.mk  fec_decoder synthesis settings for ORFS
# ------------------------------------------------------------------

export DESIGN_NAME     = fec_decoder
export DESIGN_NICKNAME = fec_decoder
export DESIGN_MACROS   = fakeregfile_128x64 fakeram_256x64

include $(PROJECT_ROOT)/flow/platform.mk

# The partitions are hardened on their own, so the top is counted and
# timed without their contents. The partition's RTL is still read for
# its ports, and with it the SRAM that its wrappers name.
export SYNTH_BLACKBOXES    = fec_iteration
export BLACKBOX_PARAMETERS = ROOT_ENGINES

# VERILOG_FILES comes from the Makefile, which also hashes them
export SDC_FILE      = $(PROJECT_ROOT)/constraints/fec_decoder.func.sdc

include $(PROJECT_ROOT)/flow/synth.mk
