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

ci: test-model test-function ci-flow

# Ring access protocol, outside CI
model:
	$(MAKE) -C model/ring
	$(MAKE) -C model/ring faults
