# ------------------------------------------------------------------
# own.mk  project checks beside sign-off, and their planted faults
# ------------------------------------------------------------------

.PHONY: own-checks own-faults own-no-256x128 own-slvt-share own-m6-free own-utilization \
        own-x-after-reset own-flat-timing own-band-free

OWN        := $(BUILD)/own
OWN_FAULTS := $(OWN)/faults
OWN_CHECKS := no-256x128 slvt-share m6-free utilization x-after-reset flat-timing band-free

# ==================================================================
# Inputs
# ==================================================================

# Final results of both levels. OWN_STAGE=--latest judges the latest
# stage of each level instead, as a trial.
OWN_LEVELS       := $(ITERATION) $(DECODER)
OWN_STAGE        ?=
OWN_LEF          ?= $(BUILD)/views/fec_iteration.lef
OWN_FLAT_ARGS    ?=

# Every stage's database of both levels, their netlists and DEFs, and
# any other netlist or DEF that the build keeps. OpenROAD reads the
# databases and lists the components that a DEF written from them would
# hold, so no DEF of about 170 MB is written for each routed stage.
OWN_STAGE_FILES  := $(foreach level,fec_iteration fec_decoder,$(BUILD)/$(level)/1_synth.v \
                      $(foreach stage,$(STAGES_$(level)),$(BUILD)/$(level)/$(stage).odb) \
                      $(BUILD)/$(level)/6_final.v $(BUILD)/$(level)/6_final.def)
OWN_NETLISTS     := '$(BUILD)/*/*.v' '$(BUILD)/*/*.def' '$(BUILD)/*/orfs/results/*/*/*/*.v'

# Inputs that the faults are planted in
OWN_FAULT_NETLIST ?= $(ITERATION)/6_final.v
OWN_FAULT_ODB     ?= $(ITERATION)/6_final.odb
OWN_FAULT_LEF     ?= $(OWN_LEF)
OWN_FAULT_DEF     ?= $(DECODER)/6_final.def
OWN_FAULT_RAM_DEF ?= $(ITERATION)/6_final.def
OWN_FAULT_STAGE   ?= $(ITERATION)/2_1_floorplan.odb
OWN_FAULT_GDS     ?= $(ITERATION)/6_final.gds

# ==================================================================
# Checks
# ==================================================================

own-no-256x128:
	$(PYTHON) scripts/no_256x128.py $(OWN_STAGE_FILES) $(OWN_NETLISTS)

own-slvt-share:
	$(PYTHON) scripts/slvt_share.py $(OWN_STAGE) $(OWN_LEVELS)

own-m6-free:
	$(PYTHON) scripts/m6_free.py $(OWN_LEF)

own-utilization:
	$(PYTHON) scripts/utilization.py $(OWN_STAGE) $(OWN_LEVELS)

own-x-after-reset:
	$(PYTHON) scripts/x_after_reset.py --out $(OWN)/x_after_reset $(DECODER_RTL)

own-flat-timing:
	$(PYTHON) scripts/flat_timing.py --out $(OWN)/flat $(OWN_FLAT_ARGS)

own-band-free:
	$(PYTHON) scripts/band_free.py --lef $(OWN_LEF) $(DECODER)/6_final.def

# Every check runs, and the target fails at the end if any failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -s own-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# ==================================================================
# Planted faults
# ==================================================================

# Each check runs on a bad copy of its input, and must fail there on
# the line that names its fault ($(3)): a check that stops on anything
# else, a missing tool or a compile error, fails the target. A fault
# that cannot be planted stops the target too.
comma := ,

define own_fault
	@echo "== $(1)"
	@if $(2) > $(OWN_FAULTS)/$(1).log 2>&1; then \
	  tail -3 $(OWN_FAULTS)/$(1).log; echo "own-faults: $(1) passed with its fault"; exit 1; fi
	@grep -m 1 -E "$(3)" $(OWN_FAULTS)/$(1).log \
	  || { tail -3 $(OWN_FAULTS)/$(1).log; echo "own-faults: $(1) failed for another reason"; exit 1; }
	@tail -1 $(OWN_FAULTS)/$(1).log
endef

own-faults:
	@rm -rf $(OWN_FAULTS) && mkdir -p $(OWN_FAULTS)
	$(PYTHON) scripts/plant_fault.py withdrawn $(OWN_FAULT_NETLIST) $(OWN_FAULTS)/withdrawn.v
	$(PYTHON) scripts/plant_fault.py withdrawn $(OWN_FAULT_RAM_DEF) $(OWN_FAULTS)/withdrawn.def
	$(PYTHON) scripts/plant_fault.py withdrawn $(OWN_FAULT_STAGE) $(OWN_FAULTS)/withdrawn.odb
	$(PYTHON) scripts/plant_fault.py withdrawn $(OWN_FAULT_GDS) $(OWN_FAULTS)/withdrawn.gds
	$(PYTHON) scripts/plant_fault.py slvt $(OWN_FAULT_NETLIST) $(OWN_FAULTS)/slvt.v
	$(PYTHON) scripts/plant_fault.py m6 $(OWN_FAULT_LEF) $(OWN_FAULTS)/m6.lef
	$(PYTHON) scripts/plant_fault.py core $(OWN_FAULT_ODB) $(OWN_FAULTS)/core.odb
	$(PYTHON) scripts/plant_fault.py reset rtl/top/fec_decoder.sv $(OWN_FAULTS)/fec_decoder.sv
	$(PYTHON) scripts/plant_fault.py period constraints/fec_decoder.func.sdc $(OWN_FAULTS)/fec_decoder.func.sdc
	$(PYTHON) scripts/plant_fault.py band $(OWN_FAULT_DEF) $(OWN_FAULTS)/band.def
	$(call own_fault,no_256x128,$(PYTHON) scripts/no_256x128.py $(OWN_FAULTS)/withdrawn.v,^no_256x128: FAIL$(comma) [1-9][0-9]* findings)
	$(call own_fault,no_256x128_def,$(PYTHON) scripts/no_256x128.py $(OWN_FAULTS)/withdrawn.def,^no_256x128: FAIL$(comma) [1-9][0-9]* findings)
	$(call own_fault,no_256x128_odb,$(PYTHON) scripts/no_256x128.py $(OWN_FAULTS)/withdrawn.odb,^no_256x128: FAIL$(comma) [1-9][0-9]* findings)
	$(call own_fault,no_256x128_gds,$(PYTHON) scripts/no_256x128.py $(OWN_FAULTS)/withdrawn.gds,^no_256x128: FAIL$(comma) [1-9][0-9]* findings)
	$(call own_fault,slvt_share,$(PYTHON) scripts/slvt_share.py $(OWN_FAULTS)/slvt.v,^slvt_share: FAIL$(comma) [1-9][0-9]* of)
	$(call own_fault,m6_free,$(PYTHON) scripts/m6_free.py $(OWN_FAULTS)/m6.lef,^FAIL: .* fewer than a third)
	$(call own_fault,utilization,$(PYTHON) scripts/utilization.py $(OWN_FAULTS)/core.odb,^utilization: FAIL$(comma) [1-9][0-9]* of)
	$(call own_fault,x_after_reset,$(PYTHON) scripts/x_after_reset.py --rows 0 --out $(OWN_FAULTS)/x_after_reset \
	  $(filter-out rtl/top/fec_decoder.sv,$(DECODER_RTL)) $(OWN_FAULTS)/fec_decoder.sv,^x_after_reset: FAIL$(comma) outputs unknown in [1-9][0-9]* cycles)
	$(call own_fault,flat_timing,$(PYTHON) scripts/flat_timing.py --modes func --corners slow \
	  --sdc $(OWN_FAULTS)/fec_decoder.{mode}.sdc --out $(OWN_FAULTS)/flat $(OWN_FLAT_ARGS),^FAIL: func slow: setup slack)
	$(call own_fault,band_free,$(PYTHON) scripts/band_free.py --lef $(OWN_FAULT_LEF) $(OWN_FAULTS)/band.def,^band_free: FAIL$(comma) [0-9]+ of)
	@echo "own-faults: every check fails on its fault"
