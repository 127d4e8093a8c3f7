# ------------------------------------------------------------------
# platform.mk  kit paths and the released macro list
# ------------------------------------------------------------------

export PLATFORM     = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# ==================================================================
# Memory release
# ==================================================================

# The 256x128 single-port macro is withdrawn. It is dropped from the
# kit's macro list here, so that no stage can read its views.
WITHDRAWN_MACROS = fakeram_256x128
KIT_MACROS       = $(sort $(basename $(notdir $(wildcard $(PLATFORM_DIR)/lef/fake*.lef))))
RELEASE_MACROS   = $(filter-out $(WITHDRAWN_MACROS),$(KIT_MACROS))

# Views of the macros that a design names in DESIGN_MACROS
USED_MACROS = $(filter $(DESIGN_MACROS),$(RELEASE_MACROS))
ifneq ($(sort $(DESIGN_MACROS)),$(sort $(USED_MACROS)))
  $(error macros not in the release: $(filter-out $(RELEASE_MACROS),$(DESIGN_MACROS)))
endif

export ADDITIONAL_LEFS = $(foreach macro,$(USED_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(USED_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_GDS  = $(wildcard $(foreach macro,$(USED_MACROS),$(PLATFORM_DIR)/gds/$(macro).gds))

# ==================================================================
# Libraries
# ==================================================================

# LVT gives the flops and clock buffers, SLVT is for paths that need it
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
