# ------------------------------------------------------------------
# ci.mk  test command of the repository
# ------------------------------------------------------------------

.PHONY: ci test-model test-function model

# Reference model, and the access table checker on its good and bad tables
test-model:
	python3 -m pytest -q tests/model tests/unit/memory/test_access_table.py

# Benches, design rules, coverage and mutants at both levels
test-function:
	signoff lock
	signoff run signoff/fec_iteration.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/fec_iteration
	signoff run signoff/fec_decoder.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/fec_decoder

ci: test-model test-function bench-faults ci-flow

# Ring access protocol, outside CI
model:
	$(MAKE) -C model/ring
	$(MAKE) -C model/ring faults

# ==================================================================
# Planted bench faults
# ==================================================================

# The benches assert that the scan ports hold still while the clocks
# run, since the flow times no path from them. Each fault builds a bench
# with one define that breaks that condition, and its run must stop on
# the assertion. The sources are those that sign-off builds.
BENCH_FAULTS := $(BUILD)/bench_faults
VERILATE     := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 -DFUNCTIONAL
bench_sources = $(shell $(PYTHON) -c "import json; d = json.load(open('$(1)')); print(' '.join(d['files'] + d['bench']['files']))")

# $(1) fault, $(2) design file, $(3) bench, $(4) define, $(5) run, $(6) assertion text
define bench_fault
	@mkdir -p $(BENCH_FAULTS)/$(1)
	@$(VERILATE) --Mdir $(BENCH_FAULTS)/$(1) --top-module $(3) -o bench -D$(4) $(call bench_sources,$(2)) \
	  > $(BENCH_FAULTS)/$(1)/build.log 2>&1 || { tail -20 $(BENCH_FAULTS)/$(1)/build.log; exit 1; }
	@echo "== $(1), $(3) with $(4), $(5)"
	@$(BENCH_FAULTS)/$(1)/bench $(5) > $(BENCH_FAULTS)/$(1)/run.log 2>&1; \
	if grep -q "^BENCH PASS" $(BENCH_FAULTS)/$(1)/run.log; then \
	  echo "bench-faults: $(1) passed with its fault"; exit 1; fi; \
	grep -m 1 "$(6)" $(BENCH_FAULTS)/$(1)/run.log \
	  || { tail -3 $(BENCH_FAULTS)/$(1)/run.log; echo "bench-faults: $(1) failed for another reason"; exit 1; }
endef

.PHONY: bench-faults
bench-faults:
	$(call bench_fault,iteration_scan_en,designs/fec_iteration.json,fec_iteration_tb,FAULT_SCAN_EN_PULSE,+test=latency,scan_en 1 and scan_mode 0 changed)
	$(call bench_fault,decoder_scan_en,design.json,fec_decoder_tb,FAULT_SCAN_EN_PULSE,+test=core_reset,scan_en changed to 1)
	$(call bench_fault,decoder_scan_mode,design.json,fec_decoder_tb,FAULT_SCAN_MODE_EARLY,+test=core_reset,scan_mode changed to 1 while a reset)
	@echo "bench-faults: every assertion fails on its fault"
