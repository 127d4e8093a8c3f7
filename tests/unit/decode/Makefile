# ------------------------------------------------------------------
# Makefile  decode unit tests (make -C tests/unit/decode)
# ------------------------------------------------------------------

ROOT  := $(abspath ../../..)
RTL   := $(ROOT)/rtl/iteration
BUILD ?= $(ROOT)/build/unit/decode
SEED  ?= 1

VERILATOR := verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --assert

FIELD   := $(RTL)/gf_pkg.sv
TABLES  := $(RTL)/log_table.sv $(RTL)/cubic_root_table.sv $(RTL)/norm_power_table.sv
BANK    := $(RTL)/gf_pkg.sv $(RTL)/syndrome_accumulator.sv $(RTL)/syndrome_bank.sv
SOLVER  := $(RTL)/gf_pkg.sv $(RTL)/key_equation_solver.sv
ENGINE  := $(RTL)/gf_pkg.sv $(TABLES) $(RTL)/root_engine.sv
DECODER := $(BANK) $(TABLES) $(RTL)/key_equation_solver.sv $(RTL)/root_engine.sv $(RTL)/codeword_decoder.sv

.PHONY: all closed_form field bank solver engine decoder decoder_start decoder_icarus clean

all: closed_form field bank solver engine decoder decoder_start decoder_icarus

closed_form:
	python3 check_closed_form.py

# Build, stimulus, run and check of one unit: $(1) name, $(2) sources,
# $(3) top, $(4) extra Verilator options
define unit_run
	mkdir -p $(BUILD)/$(1)
	$(VERILATOR) $(4) --top-module $(3) -Mdir $(BUILD)/$(1)/obj $(2) $(3).sv > $(BUILD)/$(1)/build.log
	python3 unit_vectors.py $(5) make $(BUILD)/$(1)/stimulus.txt --seed $(SEED)
	$(BUILD)/$(1)/obj/V$(3) +stimulus=$(BUILD)/$(1)/stimulus.txt +results=$(BUILD)/$(1)/results.txt +verilator+seed+$(SEED) > $(BUILD)/$(1)/run.log
	python3 unit_vectors.py $(5) check $(BUILD)/$(1)/stimulus.txt $(BUILD)/$(1)/results.txt $(6)
endef

field:
	$(call unit_run,field,$(FIELD),tb_gf_pkg,,field)

bank:
	$(call unit_run,bank,$(BANK),tb_syndrome_bank,,bank)

solver:
	$(call unit_run,solver,$(SOLVER),tb_key_equation_solver,,solver)

engine:
	$(call unit_run,engine,$(ENGINE),tb_root_engine,,engine)

decoder:
	$(call unit_run,decoder_1,$(DECODER),tb_codeword_decoder,-GROOT_ENGINES=1,decoder,--engines 1)
	$(call unit_run,decoder_2,$(DECODER),tb_codeword_decoder,-GROOT_ENGINES=2,decoder,--engines 2)
	$(call unit_run,decoder_3,$(DECODER),tb_codeword_decoder,-GROOT_ENGINES=3,decoder,--engines 3)

# Registers start at all ones, then at random, under a reset input that
# is high for two cycles first. No check may fire before the reset.
decoder_start:
	$(foreach start,1 2,$(BUILD)/decoder_2/obj/Vtb_codeword_decoder +stimulus=$(BUILD)/decoder_2/stimulus.txt \
	  +results=$(BUILD)/decoder_2/results_start_$(start).txt +late_reset +verilator+rand+reset+$(start) \
	  +verilator+seed+$(SEED) > $(BUILD)/decoder_2/run_start_$(start).log && \
	  python3 unit_vectors.py decoder check $(BUILD)/decoder_2/stimulus.txt $(BUILD)/decoder_2/results_start_$(start).txt --engines 2 &&) true

# Four-state run, which also fails on an unknown control output. Icarus
# skips the concurrent checks, which the Verilator runs keep.
decoder_icarus:
	mkdir -p $(BUILD)/decoder_icarus
	iverilog -g2012 -gsupported-assertions -s tb_codeword_decoder -o $(BUILD)/decoder_icarus/sim $(DECODER) tb_codeword_decoder.sv 2> $(BUILD)/decoder_icarus/build.log
	python3 unit_vectors.py decoder make $(BUILD)/decoder_icarus/stimulus.txt --seed $(SEED)
	vvp -n $(BUILD)/decoder_icarus/sim +stimulus=$(BUILD)/decoder_icarus/stimulus.txt +results=$(BUILD)/decoder_icarus/results.txt > $(BUILD)/decoder_icarus/run.log
	python3 unit_vectors.py decoder check $(BUILD)/decoder_icarus/stimulus.txt $(BUILD)/decoder_icarus/results.txt --engines 2

clean:
	rm -rf $(BUILD)
