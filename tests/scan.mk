# ------------------------------------------------------------------
# scan.mk  scan shift simulation of both levels
# ------------------------------------------------------------------

.PHONY: scan-shift scan-shift-iteration scan-shift-decoder scan-shift-fault

# The final databases by default, as make signoff runs it, since the
# clock tree, hold repair and gate cloning rewire the chains after
# placement. An earlier stage can be named, as SCAN_STAGE=3_place. The
# top is simulated with the netlist of the partition database whose
# views it was built with.
SCAN_STAGE        ?= 6_final
SCAN_ITERATION_DB ?= $(ITERATION)/$(SCAN_STAGE).odb
SCAN_DECODER_DB   ?= $(DECODER)/$(SCAN_STAGE).odb
SCAN_BLOCK_DB     ?= $(SCAN_ITERATION_DB)
SCAN_BUILD        := $(BUILD)/scan
SCAN_RUN          := $(PYTHON) scripts/scan_shift.py --threads 2

scan-shift: scan-shift-iteration scan-shift-decoder

scan-shift-iteration: $(SCAN_ITERATION_DB)
	@mkdir -p $(SCAN_BUILD)
	set -o pipefail; $(SCAN_RUN) --level fec_iteration --database $(SCAN_ITERATION_DB) \
	  --out $(SCAN_BUILD)/fec_iteration | tee $(SCAN_BUILD)/fec_iteration.log

scan-shift-decoder: $(SCAN_DECODER_DB) $(SCAN_BLOCK_DB)
	@mkdir -p $(SCAN_BUILD)
	set -o pipefail; $(SCAN_RUN) --level fec_decoder --database $(SCAN_DECODER_DB) \
	  --block-database $(SCAN_BLOCK_DB) --out $(SCAN_BUILD)/fec_decoder | tee $(SCAN_BUILD)/fec_decoder.log

# The check must fail on a partition netlist with one link of chain 1
# left open or swapped with the next, and fail on that chain
SCAN_FAULTS      := cut swap
SCAN_FAULT_CHAIN := 1

# The bench must report a capture and a reset pulse during shift, since
# the flow times no path from the test ports
SCAN_BENCH_FAULTS := scan_en_pulse reset_pulse

scan-shift-fault: $(SCAN_ITERATION_DB)
	@mkdir -p $(SCAN_BUILD)/faults
	@for fault in $(SCAN_FAULTS); do \
	  if $(SCAN_RUN) --level fec_iteration --database $(SCAN_ITERATION_DB) --out $(SCAN_BUILD)/faults/$$fault \
	       --fault $$fault --fault-chain $(SCAN_FAULT_CHAIN) --fault-netlist $(SCAN_BUILD)/faults/fec_iteration_$$fault.v \
	       > $(SCAN_BUILD)/faults/$$fault.log 2>&1; then \
	    echo "scan_shift missed fault $$fault"; exit 1; fi; \
	  echo "== scan_shift, fault $$fault"; grep -E "^(  Planted|Shift|FAIL|scan_shift)" $(SCAN_BUILD)/faults/$$fault.log; \
	  grep -q "^FAIL: chain $(SCAN_FAULT_CHAIN) first differs" $(SCAN_BUILD)/faults/$$fault.log \
	    && [ $$(grep -c "^FAIL" $(SCAN_BUILD)/faults/$$fault.log) -eq 1 ] \
	    || { echo "scan_shift failed fault $$fault for another reason"; exit 1; }; \
	done
	@for fault in $(SCAN_BENCH_FAULTS); do \
	  if $(SCAN_RUN) --level fec_iteration --database $(SCAN_ITERATION_DB) --out $(SCAN_BUILD)/faults/$$fault \
	       --bench-fault $$fault > $(SCAN_BUILD)/faults/$$fault.log 2>&1; then \
	    echo "scan_shift missed bench fault $$fault"; exit 1; fi; \
	  echo "== scan_shift, bench fault $$fault"; grep -E "^(  Planted|  ERROR|FAIL|scan_shift)" $(SCAN_BUILD)/faults/$$fault.log; \
	  grep -q "scan_shift_tb.sv:[0-9]*: scan_en [01], scan_mode [01], core_rst_n [01] and rx_rst_n [01] changed during shift" \
	    $(SCAN_BUILD)/faults/$$fault.log || { echo "scan_shift failed bench fault $$fault for another reason"; exit 1; }; \
	done
