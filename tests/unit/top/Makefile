# ------------------------------------------------------------------
# Makefile  unit benches of the top-level units
# ------------------------------------------------------------------

# Run from anywhere with: make -C tests/unit/top
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/top/unit
BENCH := $(ROOT)/tests/unit/top
RTL   := $(ROOT)/rtl/top
PKG   := $(ROOT)/rtl/fec_pkg.sv

IVERILOG := iverilog -g2012 -gsupported-assertions
VVP      := vvp -n

FIFO_RTL := $(RTL)/reset_sync.sv $(RTL)/regfile_128x64.sv $(RTL)/rx_fifo.sv \
            $(ROOT)/tb/models/fakeregfile_128x64.sv

SEEDS := 1 2

# A bench passes when it prints its PASS line
define run_bench
	$(VVP) $(1) $(2) | tee $(3) | grep -E '^(PASS|FAIL|ERROR|rx_fifo|row_ingress|registers|output_stage)' | head -20
	grep -q '^PASS' $(3)
endef

.PHONY: all fifo fifo_skew ingress registers output clean

all: fifo fifo_skew ingress registers output

$(BUILD):
	mkdir -p $@

# Receive FIFO with the plain synchronizers, bound of 16 receive cycles
fifo: | $(BUILD)
	$(IVERILOG) -s tb_rx_fifo -o $(BUILD)/tb_rx_fifo.vvp $(PKG) $(RTL)/bit_sync.sv $(FIFO_RTL) $(BENCH)/tb_rx_fifo.sv
	$(foreach seed,$(SEEDS),$(call run_bench,$(BUILD)/tb_rx_fifo.vvp,+seed=$(seed),$(BUILD)/fifo_$(seed).log);)

# Receive FIFO with late synchronizer resolution, bound of 20 cycles
fifo_skew: | $(BUILD)
	$(IVERILOG) -s tb_rx_fifo -o $(BUILD)/tb_rx_fifo_skew.vvp $(PKG) $(BENCH)/bit_sync_skew.sv $(FIFO_RTL) $(BENCH)/tb_rx_fifo.sv
	$(foreach seed,$(SEEDS),$(call run_bench,$(BUILD)/tb_rx_fifo_skew.vvp,+seed=$(seed) +accept=20,$(BUILD)/fifo_skew_$(seed).log);)

# Framing at one engine (9 in 11) and at two
ingress: | $(BUILD)
	$(foreach engines,1 2,$(IVERILOG) -s tb_row_ingress -P tb_row_ingress.ENGINES=$(engines) -o $(BUILD)/tb_row_ingress_$(engines).vvp $(PKG) $(RTL)/row_ingress.sv $(BENCH)/tb_row_ingress.sv;)
	$(foreach engines,1 2,$(call run_bench,$(BUILD)/tb_row_ingress_$(engines).vvp,,$(BUILD)/ingress_$(engines).log);)

registers: | $(BUILD)
	$(IVERILOG) -s tb_registers -o $(BUILD)/tb_registers.vvp $(PKG) $(RTL)/saturating_counter.sv $(RTL)/config_handler.sv $(RTL)/iteration_counters.sv $(BENCH)/tb_registers.sv
	$(call run_bench,$(BUILD)/tb_registers.vvp,,$(BUILD)/registers.log)

output: | $(BUILD)
	$(IVERILOG) -s tb_output_stage -o $(BUILD)/tb_output_stage.vvp $(PKG) $(RTL)/saturating_counter.sv $(RTL)/output_stage.sv $(BENCH)/tb_output_stage.sv
	$(call run_bench,$(BUILD)/tb_output_stage.vvp,,$(BUILD)/output.log)

clean:
	rm -rf $(BUILD)
