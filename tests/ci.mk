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

# ==================================================================
# Partition at two and three root engines
# ==================================================================

# Sign-off builds the partition with ROOT_ENGINES of rtl/fec_pkg.sv. The
# rate run goes at one beat per cycle with 2 and with 3 engines, each on a
# copy of the package with that setting, because the bench may not
# override the design's parameters.
ENGINE_BENCHES := $(BUILD)/bench_engines
ENGINE_SOURCES  = $(filter-out rtl/fec_pkg.sv,$(call bench_sources,designs/fec_iteration.json))

# $(1) root engines
define engine_bench
	@mkdir -p $(ENGINE_BENCHES)/$(1)
	@sed -E 's/(ROOT_ENGINES += +)[0-9]+/\1$(1)/' rtl/fec_pkg.sv > $(ENGINE_BENCHES)/$(1)/fec_pkg.sv
	@$(VERILATE) --Mdir $(ENGINE_BENCHES)/$(1) --top-module fec_iteration_tb -o bench \
	  $(ENGINE_BENCHES)/$(1)/fec_pkg.sv $(ENGINE_SOURCES) > $(ENGINE_BENCHES)/$(1)/build.log 2>&1 \
	  || { tail -20 $(ENGINE_BENCHES)/$(1)/build.log; exit 1; }
	@echo "== fec_iteration_tb with ROOT_ENGINES = $(1), +test=rate"
	@$(ENGINE_BENCHES)/$(1)/bench +test=rate +cases=tests/cases/engines_$(1) > $(ENGINE_BENCHES)/$(1)/rate.log 2>&1; \
	grep -E "^(MISS|run rate)|%Error" $(ENGINE_BENCHES)/$(1)/rate.log | head -16; \
	verdict=$$(grep -v "^- " $(ENGINE_BENCHES)/$(1)/rate.log | tail -1); echo "$$verdict"; \
	if [ "$$verdict" != "BENCH PASS" ] || grep -q -E "BENCH FAIL|%Error" $(ENGINE_BENCHES)/$(1)/rate.log; then \
	  echo "bench-engines: rate run failed with ROOT_ENGINES = $(1)"; exit 1; fi
endef

.PHONY: bench-engines bench-engines-2 bench-engines-3
bench-engines-2:
	$(call engine_bench,2)

bench-engines-3:
	$(call engine_bench,3)

# Both settings run, and the target fails at the end if either failed
bench-engines:
	@failed=""; \
	for engines in 2 3; do \
	  $(MAKE) --no-print-directory -s bench-engines-$$engines || failed="$$failed $$engines"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-engines: FAIL with ROOT_ENGINES =$$failed"; exit 1; fi; \
	echo "bench-engines: PASS with ROOT_ENGINES = 2 and 3"

ci: bench-engines
