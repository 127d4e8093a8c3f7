# ------------------------------------------------------------------
# own.mk  project checks beside sign-off, and their planted faults
# ------------------------------------------------------------------

.PHONY: own-checks own-faults own-no-256x128 own-slvt-share own-m6-free own-utilization \
        own-x-after-reset own-flat-timing

OWN        := $(BUILD)/own
OWN_FAULTS := $(OWN)/faults
OWN_CHECKS := no-256x128 slvt-share m6-free utilization x-after-reset flat-timing

# ==================================================================
# Inputs
# ==================================================================

# Final results of both levels. OWN_STAGE=--latest judges the latest
# stage of each level instead, as a trial.
OWN_LEVELS       := $(ITERATION) $(DECODER)
OWN_STAGE        ?=
OWN_FINALS       := $(foreach level,$(OWN_LEVELS),$(level)/6_final.v $(level)/6_final.def)
OWN_NETLISTS     := '$(BUILD)/*/1_synth.v' '$(BUILD)/*/6_final.v' '$(BUILD)/views/*.v' '$(BUILD)/*/6_final.def'
OWN_LEF          ?= $(BUILD)/views/fec_iteration.lef
OWN_FLAT_ARGS    ?=

# Inputs that the faults are planted in
OWN_FAULT_NETLIST ?= $(ITERATION)/6_final.v
OWN_FAULT_ODB     ?= $(ITERATION)/6_final.odb
OWN_FAULT_LEF     ?= $(OWN_LEF)

# ==================================================================
# Checks
# ==================================================================

own-no-256x128:
	$(PYTHON) scripts/no_256x128.py $(OWN_FINALS) $(OWN_NETLISTS)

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

# Each check runs on a bad copy of its input, and must fail there. A
# fault that cannot be planted stops the target.
define own_fault
	@echo "== $(1)"
	@if $(2) > $(OWN_FAULTS)/$(1).log 2>&1; then \
	  tail -3 $(OWN_FAULTS)/$(1).log; echo "own-faults: $(1) passed with its fault"; exit 1; fi
	@grep -E "^(FAIL|unknown output)" $(OWN_FAULTS)/$(1).log | head -2; tail -1 $(OWN_FAULTS)/$(1).log
endef

own-faults:
	@rm -rf $(OWN_FAULTS) && mkdir -p $(OWN_FAULTS)
	$(PYTHON) scripts/plant_fault.py withdrawn $(OWN_FAULT_NETLIST) $(OWN_FAULTS)/withdrawn.v
	$(PYTHON) scripts/plant_fault.py slvt $(OWN_FAULT_NETLIST) $(OWN_FAULTS)/slvt.v
	$(PYTHON) scripts/plant_fault.py m6 $(OWN_FAULT_LEF) $(OWN_FAULTS)/m6.lef
	$(PYTHON) scripts/plant_fault.py core $(OWN_FAULT_ODB) $(OWN_FAULTS)/core.odb
	$(PYTHON) scripts/plant_fault.py reset rtl/top/fec_decoder.sv $(OWN_FAULTS)/fec_decoder.sv
	$(PYTHON) scripts/plant_fault.py period constraints/fec_decoder.func.sdc $(OWN_FAULTS)/fec_decoder.func.sdc
	$(call own_fault,no_256x128,$(PYTHON) scripts/no_256x128.py $(OWN_FAULTS)/withdrawn.v)
	$(call own_fault,slvt_share,$(PYTHON) scripts/slvt_share.py $(OWN_FAULTS)/slvt.v)
	$(call own_fault,m6_free,$(PYTHON) scripts/m6_free.py $(OWN_FAULTS)/m6.lef)
	$(call own_fault,utilization,$(PYTHON) scripts/utilization.py $(OWN_FAULTS)/core.odb)
	$(call own_fault,x_after_reset,$(PYTHON) scripts/x_after_reset.py --rows 0 --out $(OWN_FAULTS)/x_after_reset \
	  $(filter-out rtl/top/fec_decoder.sv,$(DECODER_RTL)) $(OWN_FAULTS)/fec_decoder.sv)
	$(call own_fault,flat_timing,$(PYTHON) scripts/flat_timing.py --modes func --corners slow \
	  --sdc $(OWN_FAULTS)/fec_decoder.{mode}.sdc --out $(OWN_FAULTS)/flat $(OWN_FLAT_ARGS))
	@echo "own-faults: every check fails on its fault"
