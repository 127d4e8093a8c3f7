# ------------------------------------------------------------------
# Makefile  model check of the ring access protocol
# ------------------------------------------------------------------

BUILD   ?= ../../build/model/ring
THREADS ?= 3
FAULTS  := 1 2 3 4 5
CFLAGS  := -O2 -mcx16 -pthread

.PHONY: all full-rate faults clean

# ==================================================================
# Correct rules, must pass
# ==================================================================

all: $(BUILD)/ring_access
	@$(BUILD)/ring_access > $(BUILD)/ring_access.log 2>&1; \
	status=$$?; \
	grep -v 'thread [0-9]*:' $(BUILD)/ring_access.log | tail -n 20; \
	exit $$status

$(BUILD)/ring_access.c: ring_access.m
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) --output $@ ring_access.m

$(BUILD)/ring_access: $(BUILD)/ring_access.c
	cc $(CFLAGS) -o $@ $<

# Stream without idle cycles, where flips wait at most 5 cycles
full-rate: ring_access.m
	mkdir -p $(BUILD)
	sed -e 's/^  IDLE_CYCLES  *: true;/  IDLE_CYCLES    : false;/' \
	    -e 's/^  MAX_WAIT  *: 8;/  MAX_WAIT       : 5;/' ring_access.m > $(BUILD)/full_rate.m
	rumur --threads $(THREADS) --output $(BUILD)/full_rate.c $(BUILD)/full_rate.m
	cc $(CFLAGS) -o $(BUILD)/full_rate $(BUILD)/full_rate.c
	@$(BUILD)/full_rate > $(BUILD)/full_rate.log 2>&1; \
	status=$$?; \
	grep -v 'thread [0-9]*:' $(BUILD)/full_rate.log | tail -n 20; \
	exit $$status

# ==================================================================
# Deliberate faults, each must fail
# ==================================================================

faults: $(addprefix fault-,$(FAULTS))

fault-%: ring_access.m
	mkdir -p $(BUILD)
	sed 's/^  FAULT  *: 0;/  FAULT                 : $*;/' ring_access.m > $(BUILD)/fault_$*.m
	rumur --threads $(THREADS) --output $(BUILD)/fault_$*.c $(BUILD)/fault_$*.m
	cc $(CFLAGS) -o $(BUILD)/fault_$* $(BUILD)/fault_$*.c
	@if $(BUILD)/fault_$* > $(BUILD)/fault_$*.log 2>&1; then \
	  echo "fault $* was not caught"; \
	  exit 1; \
	fi
	@sed -n '/error trace for the error/{n;n;p;q;}' $(BUILD)/fault_$*.log
	@grep 'states,' $(BUILD)/fault_$*.log

clean:
	rm -rf $(BUILD)
