# ------------------------------------------------------------------
# Makefile  implementation flow of the partition and the top
# ------------------------------------------------------------------

export FLOW_HOME ?= /opt/orfs/flow

SHELL    := /bin/bash
BUILD    := build
PYTHON   := python3
OPENROAD := openroad

.DELETE_ON_ERROR:
.PHONY: all FORCE iteration decoder ci-flow check-flow check-floorplan check-faults signoff-early \
        signoff-early-iteration signoff-early-decoder image clean-iteration clean-decoder

all: iteration decoder image

# Each stage keeps a stamp with the hash of its inputs next to its
# result. The stamp is rewritten only when that hash changes, so a
# stage reruns when the content of an input changes, not its date.
FORCE:

# ==================================================================
# Designs
# ==================================================================

ITERATION := $(BUILD)/fec_iteration
DECODER   := $(BUILD)/fec_decoder

ITERATION_RTL ?= rtl/fec_pkg.sv $(sort $(wildcard rtl/iteration/*.sv))
DECODER_RTL   ?= $(ITERATION_RTL) $(sort $(wildcard rtl/top/*.sv))

# OpenROAD threads are pinned so that runs repeat exactly
THREADS_fec_iteration := 3
THREADS_fec_decoder   := 3

SETTINGS_fec_iteration := flow/iteration/settings.tcl
SETTINGS_fec_decoder   := flow/decoder/settings.tcl

# The top places the partition by the views of its placed database
BLOCK_LEFS_fec_decoder := $(ITERATION)/3_place.lef
BLOCK_LIBS_fec_decoder := $(ITERATION)/3_place.lib

# ==================================================================
# Synthesis (ORFS)
# ==================================================================

# The platform's own list, with DFFHQx4 added because it has no scan
# twin. It must be given on make's command line, since the platform
# overwrites the variable.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ABC maps to LVT alone. Given SLVT it took SLVT for 40% of the
# partition's cells, above the 25% allowed, so SLVT is left to the
# timing repair of the placement stages, on the paths that need it.
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

# Scan flops and clock gates stand in the netlist after the scan
# stage, so the placement repair may size them like any other cell.
PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         PROJECT_ROOT=$(CURDIR) FLOW_VARIANT=base DONT_USE_CELLS="$(SYNTH_DONT_USE)"

orfs_dir = $(BUILD)/$(1)/orfs/$(2)/asap7/$(1)/base

# $(1) design, $(2) flow folder, $(3) RTL files
define synthesis
$(BUILD)/$(1)/1_synth.sha: FORCE
	@$(PYTHON) flow/stamp.py $$@ $(3) flow/$(2)/config.mk flow/platform.mk flow/synth.mk \
	  flow/synth.tcl "DONT_USE=$(SYNTH_DONT_USE)"

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sha
	@mkdir -p $(BUILD)/$(1)/reports
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs \
	  NUM_CORES=$(THREADS_$(1)) VERILOG_FILES="$(abspath $(3))" \
	  do-yosys-canonicalize do-yosys vars > $(BUILD)/$(1)/reports/synth.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/reports/synth.log; exit 1; }
	source <(sed -n 's/^export \(LIB_FILES=.*\)/\1/p' $(call orfs_dir,$(1),objects)/vars.sh) && \
	  $(PYTHON) flow/unit_cells.py $(call orfs_dir,$(1),results)/1_2_yosys.v $(1) $$$$LIB_FILES \
	  > $(BUILD)/$(1)/reports/cells_per_unit.txt
	cat $(BUILD)/$(1)/reports/cells_per_unit.txt
	cp $(call orfs_dir,$(1),results)/1_2_yosys.v $$@
endef

$(eval $(call synthesis,fec_iteration,iteration,$(ITERATION_RTL)))
$(eval $(call synthesis,fec_decoder,decoder,$(DECODER_RTL)))

# ==================================================================
# Stages (OpenROAD)
# ==================================================================

# $(1) design, $(2) stage, $(3) input, $(4) script, $(5) settings sections
define stage
$(BUILD)/$(1)/$(2).sha: $(BUILD)/$(1)/$(3) $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)) FORCE
	@$(PYTHON) flow/stamp.py $$@ $(BUILD)/$(1)/$(3) $(4) flow/open.tcl constraints/$(1).func.sdc \
	  $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)) \
	  $(foreach section,Constraints $(5),$(SETTINGS_$(1)):$(section)) "THREADS=$(THREADS_$(1))" \
	  "DONT_USE=$(PLACE_DONT_USE)"

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	FLOW_DIR=flow SETTINGS=$(SETTINGS_$(1)) SDC=constraints/$(1).func.sdc THREADS=$(THREADS_$(1)) DONT_USE="$(PLACE_DONT_USE)" \
	  VARS_TCL=$(call orfs_dir,$(1),objects)/vars.tcl REPORTS=$(BUILD)/$(1)/reports \
	  BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))" INPUT=$(BUILD)/$(1)/$(3) OUTPUT=$$@ \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS_$(1)) $(4) \
	  > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -h -E "^(Floorplan|Macros|Pins|Grid|Taps|Scan|Placement|Timing):" $(BUILD)/$(1)/logs/$(2).log || true
endef

$(eval $(call stage,fec_iteration,2_1_floorplan,1_synth.v,flow/iteration/floorplan.tcl,Floorplan))
$(eval $(call stage,fec_iteration,2_2_macros,2_1_floorplan.odb,flow/iteration/macros.tcl,Floorplan Macros))
$(eval $(call stage,fec_iteration,2_3_pins,2_2_macros.odb,flow/pins.tcl,Floorplan Pins))
$(eval $(call stage,fec_iteration,2_4_grid,2_3_pins.odb,flow/iteration/grid.tcl,Floorplan Macros Grid))
$(eval $(call stage,fec_iteration,2_5_taps,2_4_grid.odb,flow/taps.tcl,Taps))
$(eval $(call stage,fec_iteration,2_6_scan,2_5_taps.odb,flow/scan.tcl,Scan))
$(eval $(call stage,fec_iteration,3_1_global,2_6_scan.odb,flow/global_place.tcl,Scan Placement))
$(eval $(call stage,fec_iteration,3_place,3_1_global.odb,flow/place.tcl,Placement))

$(eval $(call stage,fec_decoder,2_1_floorplan,1_synth.v,flow/decoder/floorplan.tcl,Floorplan))
$(eval $(call stage,fec_decoder,2_2_macros,2_1_floorplan.odb,flow/decoder/macros.tcl,Floorplan Macros))
$(eval $(call stage,fec_decoder,2_3_pins,2_2_macros.odb,flow/pins.tcl,Floorplan Macros Pins))
$(eval $(call stage,fec_decoder,2_4_grid,2_3_pins.odb,flow/decoder/grid.tcl,Macros Grid))
$(eval $(call stage,fec_decoder,2_5_taps,2_4_grid.odb,flow/taps.tcl,Taps))
$(eval $(call stage,fec_decoder,2_6_scan,2_5_taps.odb,flow/scan.tcl,Scan))
$(eval $(call stage,fec_decoder,3_1_global,2_6_scan.odb,flow/global_place.tcl,Scan Placement))
$(eval $(call stage,fec_decoder,3_place,3_1_global.odb,flow/place.tcl,Placement))

# Partition views for the top's placement
$(ITERATION)/3_place.abstract.sha: $(ITERATION)/3_place.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< flow/iteration/abstract.tcl flow/open.tcl constraints/fec_iteration.func.sdc \
	  $(SETTINGS_fec_iteration):Constraints

$(ITERATION)/3_place.lef $(ITERATION)/3_place.lib &: $(ITERATION)/3_place.abstract.sha
	FLOW_DIR=flow SETTINGS=$(SETTINGS_fec_iteration) SDC=constraints/fec_iteration.func.sdc \
	  THREADS=$(THREADS_fec_iteration) DONT_USE="$(PLACE_DONT_USE)" BLOCK_LEFS= BLOCK_LIBS= \
	  VARS_TCL=$(call orfs_dir,fec_iteration,objects)/vars.tcl INPUT=$(ITERATION)/3_place.odb \
	  OUTPUT_LEF=$(ITERATION)/3_place.lef OUTPUT_LIB=$(ITERATION)/3_place.lib \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS_fec_iteration) flow/iteration/abstract.tcl \
	  > $(ITERATION)/logs/3_place_abstract.log 2>&1 || { tail -40 $(ITERATION)/logs/3_place_abstract.log; exit 1; }

# ==================================================================
# Checks
# ==================================================================

CHECK_ENV = VARS_TCL=$(call orfs_dir,fec_iteration,objects)/vars.tcl SETTINGS=$(SETTINGS_fec_iteration)
CHECK_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS_fec_iteration)
PLACED    ?= $(ITERATION)/3_1_global.odb

# Constraints matched and complete in both modes, legal macros and
# connected supplies, then the floorplan and scan targets
check-flow: $(PLACED)
	for mode in func shift; do \
	  $(CHECK_ENV) INPUT=$(PLACED) SDC=constraints/fec_iteration.$$mode.sdc LAYOUT=$$([ $$mode = func ] && echo 1 || echo 0) \
	    $(CHECK_RUN) scripts/check_flow.tcl > $(ITERATION)/reports/check_flow_$$mode.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|check_flow)" $(ITERATION)/reports/check_flow_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

check-floorplan: $(PLACED)
	$(CHECK_ENV) INPUT=$(PLACED) $(CHECK_RUN) scripts/check_floorplan.tcl \
	  > $(ITERATION)/reports/check_floorplan.log 2>&1; \
	status=$$?; grep -E "^(FAIL|Outline|Bands|Chain|check_floorplan)" $(ITERATION)/reports/check_floorplan.log; \
	exit $$status

# Every own check must fail on its planted fault
FLOW_FAULTS      := unconstrained unmatched macro supply
FLOORPLAN_FAULTS := orientation halo pin chain band layer

check-faults: $(PLACED)
	@for fault in $(FLOW_FAULTS); do \
	  if $(CHECK_ENV) FAULT=$$fault INPUT=$(PLACED) SDC=constraints/fec_iteration.func.sdc LAYOUT=1 \
	       $(CHECK_RUN) scripts/check_flow.tcl > $(ITERATION)/reports/fault_$$fault.log 2>&1; then \
	    echo "check_flow missed fault $$fault"; exit 1; fi; \
	  echo "== check_flow, fault $$fault"; grep -E "^(Planted|FAIL|check_flow)" $(ITERATION)/reports/fault_$$fault.log | head -4; \
	done
	@for fault in $(FLOORPLAN_FAULTS); do \
	  if $(CHECK_ENV) FAULT=$$fault INPUT=$(PLACED) \
	       $(CHECK_RUN) scripts/check_floorplan.tcl > $(ITERATION)/reports/fault_$$fault.log 2>&1; then \
	    echo "check_floorplan missed fault $$fault"; exit 1; fi; \
	  echo "== check_floorplan, fault $$fault"; grep -E "^(Planted|FAIL|check_floorplan)" $(ITERATION)/reports/fault_$$fault.log | head -4; \
	done

# Sign-off's constraint and tap rules before routing, on the placed
# partition and on the top's netlist
signoff-early: signoff-early-iteration signoff-early-decoder

signoff-early-iteration: $(PLACED)
	signoff run signoff/fec_iteration.toml --early $(PLACED)

signoff-early-decoder: $(DECODER)/1_synth.v
	signoff run signoff/fec_decoder.toml --early $(DECODER)/1_synth.v

# The top's branch is short, so make -j2 runs it beside the partition
ci-flow: check-flow check-floorplan signoff-early

# ==================================================================
# Picture
# ==================================================================

image: runs/fec_iteration_placed.png

runs/fec_iteration_placed.png: $(ITERATION)/3_place.odb flow/render.py
	echo "read_db $<; write_def $(ITERATION)/3_place.def" | $(OPENROAD) -no_init -no_splash -exit > /dev/null
	source <(sed -n 's/^export \(ADDITIONAL_LEFS=.*\|SC_LEF=.*\|TECH_LEF=.*\)/\1/p' \
	  $(call orfs_dir,fec_iteration,objects)/vars.sh) && \
	  $(PYTHON) flow/render.py $(ITERATION)/3_place.def $@ $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS

# ==================================================================
# Levels
# ==================================================================

iteration: $(ITERATION)/3_place.odb

decoder: $(DECODER)/3_place.odb

clean-iteration:
	rm -rf $(ITERATION)

clean-decoder:
	rm -rf $(DECODER)

# Test command and the protocol model
include tests/ci.mk
