# ------------------------------------------------------------------
# Makefile  implementation flow of the partition and the top
# ------------------------------------------------------------------

export FLOW_HOME ?= /opt/orfs/flow

SHELL    := /bin/bash
BUILD    := build
PYTHON   := python3
OPENROAD := openroad

.DELETE_ON_ERROR:
.PHONY: all FORCE iteration decoder views signoff signoff-iteration signoff-decoder handoff \
        ci-flow check-flow check-floorplan check-faults signoff-early \
        signoff-early-iteration signoff-early-decoder image routed-images clean-iteration clean-decoder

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

# The top is placed, timed and routed by the routed partition's views,
# the abstract and one Liberty file for each corner that the sign-off
# reads too. Built with the views from after the partition's clock
# tree, the top's layout differed from the final abstract in 10 layers
# and its hold at the partition's ports moved by up to 27 ps.
VIEWS := $(BUILD)/views
BLOCK_LEFS_fec_decoder      := $(VIEWS)/fec_iteration.lef
BLOCK_LIBS_fec_decoder      := $(VIEWS)/fec_iteration_SS.lib
BLOCK_LIBS_FAST_fec_decoder := $(VIEWS)/fec_iteration_FF.lib
# Each partition output's gap between its latest and earliest arrival,
# which the top's hold pass adds to its margin (flow/views.tcl)
BLOCK_GAPS_fec_decoder      := $(VIEWS)/fec_iteration_FF.gap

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
	  flow/synth.tcl flow/synth_arrays.tcl "DONT_USE=$(SYNTH_DONT_USE)"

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

# $(1) design, $(2) stage, $(3) input, $(4) script, $(5) settings sections.
# STAGES_<design> collects the stages, for the release check.
define stage
STAGES_$(1) += $(2)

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
$(eval $(call stage,fec_iteration,3_1_global,2_6_scan.odb,flow/global_place.tcl,Scan Routing Placement))
$(eval $(call stage,fec_iteration,3_place,3_1_global.odb,flow/place.tcl,Placement))

$(eval $(call stage,fec_decoder,2_1_floorplan,1_synth.v,flow/decoder/floorplan.tcl,Floorplan))
$(eval $(call stage,fec_decoder,2_2_macros,2_1_floorplan.odb,flow/decoder/macros.tcl,Floorplan Macros))
$(eval $(call stage,fec_decoder,2_3_pins,2_2_macros.odb,flow/decoder/pins.tcl,Floorplan Macros Pins Grid))
$(eval $(call stage,fec_decoder,2_4_grid,2_3_pins.odb,flow/decoder/grid.tcl,Macros Grid))
$(eval $(call stage,fec_decoder,2_5_taps,2_4_grid.odb,flow/taps.tcl,Taps))
$(eval $(call stage,fec_decoder,2_6_scan,2_5_taps.odb,flow/scan.tcl,Scan))
$(eval $(call stage,fec_decoder,3_1_global,2_6_scan.odb,flow/decoder/global_place.tcl,Scan Placement))
$(eval $(call stage,fec_decoder,3_place,3_1_global.odb,flow/place.tcl,Placement))

# Feed points of the top's drop analysis on its M9 straps, committed in
# the sign-off configuration
.PHONY: decoder-bumps
decoder-bumps: $(DECODER)/2_4_grid.odb
	SETTINGS=$(SETTINGS_fec_decoder) INPUT=$< OUTPUT=signoff/fec_decoder.bumps.toml \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS_fec_decoder) flow/decoder/bumps.tcl

# Picture of the placed top. KLayout finds LEFs from the DEF's folder,
# so the partition's view is given by its full path.
runs/fec_decoder_placed.png: $(DECODER)/3_place.odb flow/render.py
	echo "read_db $<; write_def $(DECODER)/3_place.def" | $(OPENROAD) -no_init -no_splash -exit > /dev/null
	source <(sed -n 's/^export \(ADDITIONAL_LEFS=.*\|SC_LEF=.*\|TECH_LEF=.*\)/\1/p' \
	  $(call orfs_dir,fec_decoder,objects)/vars.sh) && \
	  $(PYTHON) flow/render.py $(DECODER)/3_place.def $@ $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS \
	  $(abspath $(BLOCK_LEFS_fec_decoder))

# ==================================================================
# Clock tree and routing (OpenROAD, slow and fast corners)
# ==================================================================

# Routing stages take more threads, pinned like the others. The
# partition's tree and repairs run mostly on one thread.
ROUTE_THREADS_fec_iteration := 8
ROUTE_THREADS_fec_decoder   := 6
STAGE_THREADS_fec_iteration_4_cts := 4
STAGE_THREADS_fec_iteration_5_2_route := 10
STAGE_THREADS_fec_iteration_5_4_eco := 10
# The top's detailed route runs on ten threads once the partition's has
# ended
STAGE_THREADS_fec_decoder_5_2_route := 10

# Scripts that a stage sources beside its own
EXTRA_fec_iteration_4_cts := flow/clock_arrival.tcl flow/clock_report.tcl flow/clock_gates.tcl flow/scan_reorder.tcl flow/hold_pass.tcl flow/clock_balance.tcl
EXTRA_fec_decoder_4_cts := flow/clock_arrival.tcl flow/clock_report.tcl flow/clock_gates.tcl flow/hold_pass.tcl flow/clock_trunk.tcl flow/clock_balance.tcl
EXTRA_fec_iteration_5_1_route := flow/clock_arrival.tcl flow/clock_balance.tcl flow/hold_pass.tcl
EXTRA_fec_decoder_5_1_route := flow/clock_arrival.tcl flow/clock_balance.tcl flow/hold_pass.tcl flow/band_guides.tcl flow/slew_sinks.tcl
EXTRA_fec_iteration_5_2_route := flow/route_util.tcl
EXTRA_fec_decoder_5_2_route := flow/route_util.tcl
EXTRA_fec_iteration_5_3_fill := flow/route_util.tcl
EXTRA_fec_decoder_5_3_fill := flow/route_util.tcl
EXTRA_fec_iteration_5_4_eco := flow/extract.tcl flow/route_util.tcl flow/hold_pass.tcl flow/skew_pass.tcl flow/slew_pass.tcl
EXTRA_fec_decoder_5_4_eco := flow/extract.tcl flow/route_util.tcl flow/hold_pass.tcl flow/skew_pass.tcl flow/slew_pass.tcl flow/vt_apply.tcl
EXTRA_fec_iteration_6_final := flow/extract.tcl
EXTRA_fec_decoder_6_final := flow/extract.tcl

stage_threads = $(or $(STAGE_THREADS_$(1)_$(2)),$(ROUTE_THREADS_$(1)))

# $(1) design, $(2) stage, $(3) input, $(4) script, $(5) settings sections
define backend
STAGES_$(1) += $(2)

$(BUILD)/$(1)/$(2).sha: $(BUILD)/$(1)/$(3) $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)) $(BLOCK_LIBS_FAST_$(1)) $(BLOCK_GAPS_$(1)) FORCE
	@$(PYTHON) flow/stamp.py $$@ $(BUILD)/$(1)/$(3) $(4) $(EXTRA_$(1)_$(2)) flow/corners.tcl constraints/$(1).func.sdc \
	  $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)) $(BLOCK_LIBS_FAST_$(1)) $(BLOCK_GAPS_$(1)) \
	  $(foreach section,Constraints $(5),$(SETTINGS_$(1)):$(section)) "THREADS=$(call stage_threads,$(1),$(2))" \
	  "DONT_USE=$(PLACE_DONT_USE)"

# OpenROAD reads its script as it runs, so a stage runs a copy of it: an
# edit to the flow cannot reach a stage under way
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@cp $(4) $(BUILD)/$(1)/logs/$(2).tcl
	FLOW_DIR=flow SETTINGS=$(SETTINGS_$(1)) SDC=constraints/$(1).func.sdc THREADS=$(call stage_threads,$(1),$(2)) \
	  DONT_USE="$(PLACE_DONT_USE)" VARS_TCL=$(call orfs_dir,$(1),objects)/vars.tcl REPORTS=$(BUILD)/$(1)/reports \
	  BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))" BLOCK_LIBS_FAST="$(BLOCK_LIBS_FAST_$(1))" \
	  BLOCK_GAPS="$(BLOCK_GAPS_$(1))" \
	  $(if $(filter 4_cts,$(2)),,CLOCK_TREE_BUILT=1) INPUT=$(BUILD)/$(1)/$(3) OUTPUT=$$@ \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(call stage_threads,$(1),$(2)) $(BUILD)/$(1)/logs/$(2).tcl \
	  > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -h -E "^(Clock|Route|ECO|Final|Timing):" $(BUILD)/$(1)/logs/$(2).log || true
endef

$(eval $(call backend,fec_iteration,4_cts,3_place.odb,flow/cts.tcl,Placement Clock))
$(eval $(call backend,fec_iteration,5_1_route,4_cts.odb,flow/global_route.tcl,Placement Clock Routing Congestion Repair))
$(eval $(call backend,fec_iteration,5_2_route,5_1_route.odb,flow/detail_route.tcl,Placement Clock Routing Detailed))
$(eval $(call backend,fec_iteration,5_3_fill,5_2_route.odb,flow/fill.tcl,Placement Clock Routing))
$(eval $(call backend,fec_iteration,5_4_eco,5_3_fill.odb,flow/eco.tcl,Placement Clock Routing Congestion ECO))

$(eval $(call backend,fec_iteration,6_final,5_4_eco.odb,flow/final.tcl,Placement Clock Routing))

$(eval $(call backend,fec_decoder,4_cts,3_place.odb,flow/cts.tcl,Placement Clock))
$(eval $(call backend,fec_decoder,5_1_route,4_cts.odb,flow/global_route.tcl,Placement Clock Routing Congestion Repair))
$(eval $(call backend,fec_decoder,5_2_route,5_1_route.odb,flow/detail_route.tcl,Placement Clock Routing Detailed))
$(eval $(call backend,fec_decoder,5_3_fill,5_2_route.odb,flow/fill.tcl,Placement Clock Routing))
$(eval $(call backend,fec_decoder,5_4_eco,5_3_fill.odb,flow/eco.tcl,Placement Clock Routing Congestion ECO))
$(eval $(call backend,fec_decoder,6_final,5_4_eco.odb,flow/final.tcl,Placement Clock Routing))

# ==================================================================
# GDS (KLayout)
# ==================================================================

# The SRAMs and register files have no layout in the kit, so their
# cells stay empty in the stream
GDS_ALLOW_EMPTY := fake.*
BLOCK_GDS_fec_decoder := $(ITERATION)/6_final.gds

# $(1) design
define gds
$(BUILD)/$(1)/6_final.gds.sha: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BLOCK_GDS_$(1)) FORCE
	@$(PYTHON) flow/stamp.py $$@ $(BUILD)/$(1)/6_final.def $(BLOCK_GDS_$(1)) $(BLOCK_LEFS_$(1)) flow/gds.sh

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.gds.sha
	VARS_SH=$(call orfs_dir,$(1),objects)/vars.sh GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_GDS="$(BLOCK_GDS_$(1))" \
	  flow/gds.sh $(1) $(BUILD)/$(1) > $(BUILD)/$(1)/logs/6_gds.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/6_gds.log; exit 1; }
endef

$(eval $(call gds,fec_iteration))
$(eval $(call gds,fec_decoder))

# ==================================================================
# Partition views
# ==================================================================

VIEW_CORNERS := SS TT FF

# $(1) source stage, $(2) folder, $(3) name of the views
define views
$(2)/$(3)_views.sha: $(ITERATION)/$(1).odb FORCE
	@mkdir -p $(2)
	@$(PYTHON) flow/stamp.py $$@ $$< $$$$(ls $(ITERATION)/$(1).spef 2>/dev/null) flow/views.tcl constraints/fec_iteration.func.sdc

# The extracted parasitics are looked for when the recipe runs, after
# the stage that writes them: a make-time wildcard missed them in the
# run that built them, and the next make rebuilt the views.
# Each corner in a session of its own
$(2)/$(3).lef $(foreach corner,$(VIEW_CORNERS),$(2)/$(3)_$(corner).lib $(2)/$(3)_$(corner).gap) &: $(2)/$(3)_views.sha
	@mkdir -p $(ITERATION)/logs
	for corner in $(VIEW_CORNERS); do \
	  env FLOW_DIR=flow SETTINGS=$(SETTINGS_fec_iteration) SDC=constraints/fec_iteration.func.sdc \
	    THREADS=$(THREADS_fec_iteration) VARS_TCL=$(call orfs_dir,fec_iteration,objects)/vars.tcl \
	    INPUT=$(ITERATION)/$(1).odb VIEW_CORNER=$$$$corner OUTPUT_LIB=$(2)/$(3)_$$$$corner.lib \
	    OUTPUT_GAP=$(2)/$(3)_$$$$corner.gap \
	    $$$$( [ $$$$corner = SS ] && echo OUTPUT_LEF=$(2)/$(3).lef ) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS_fec_iteration) flow/views.tcl \
	    > $(ITERATION)/logs/$(1)_views_$$$$corner.log 2>&1 || { tail -40 $(ITERATION)/logs/$(1)_views_$$$$corner.log; exit 1; }; \
	done
endef

# The top is placed and routed by the views after the partition's clock
# tree, so that both levels route side by side. Sign-off times the top
# by the routed partition's views.
$(eval $(call views,4_cts,$(ITERATION),4_cts))
$(eval $(call views,6_final,$(VIEWS),fec_iteration))

views: $(VIEWS)/fec_iteration.lef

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

# Pictures of the routed levels: signal and clock wiring, and the macros
routed-images: runs/fec_iteration_routed.png runs/fec_decoder_routed.png

# OpenROAD's viewer off screen draws them in seconds; KLayout took over
# two hours on the routed partition's DEF
IMAGE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/image.tcl

runs/fec_iteration_routed.png: $(ITERATION)/6_final.odb flow/image.tcl flow/image_view.tcl
	INPUT=$< OUTPUT=$@ VIEW=routed $(IMAGE) > $(ITERATION)/logs/image_routed.log 2>&1
	test -s $@

runs/fec_decoder_routed.png: $(DECODER)/6_final.odb flow/image.tcl flow/image_view.tcl
	INPUT=$< OUTPUT=$@ VIEW=routed $(IMAGE) > $(DECODER)/logs/image_routed.log 2>&1
	test -s $@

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

# ==================================================================
# Sign-off and hand-off
# ==================================================================

# The partition's run comes first, since the top's run requires that
# the partition passed a whole run of its own on this GDS
signoff: signoff-iteration signoff-decoder own-checks scan-shift handoff

signoff-iteration: $(ITERATION)/6_final.gds $(VIEWS)/fec_iteration.lef
	signoff run signoff/fec_iteration.toml

signoff-decoder: $(DECODER)/6_final.gds $(VIEWS)/fec_iteration.lef signoff-iteration
	signoff run signoff/fec_decoder.toml

HANDOFF          := $(BUILD)/handoff
HANDOFF_READBACK := $(BUILD)/handoff_readback

# Run labels in the manifest, as RUN=36, or one for each level as
# RUN_fec_iteration=27 RUN_fec_decoder=36
RUN               ?=
RUN_fec_iteration ?= $(RUN)
RUN_fec_decoder   ?= $(RUN)

# KLayout's Python module comes with the Python of the tool install
READBACK_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# Hand-off files as name:source:stamp, where the stamp is that of the
# stage that wrote the source, and - marks a file of the checkout. The
# one SPEF of a level serves both corners, since the kit has a single
# extraction rule set.
HANDOFF_FILES = \
  $(foreach level,fec_iteration fec_decoder, \
    $(level)/$(level).gds:$(BUILD)/$(level)/6_final.gds:$(BUILD)/$(level)/6_final.gds.sha \
    $(foreach kind,v spef def,$(level)/$(level).$(kind):$(BUILD)/$(level)/6_final.$(kind):$(BUILD)/$(level)/6_final.sha) \
    $(level)/$(level).synth.v:$(BUILD)/$(level)/1_synth.v:$(BUILD)/$(level)/1_synth.sha \
    $(foreach mode,func shift,$(level)/$(level).$(mode).sdc:$(BUILD)/$(level)/$(level).$(mode).handoff.sdc:$(BUILD)/$(level)/$(level).$(mode).handoff.sha)) \
  fec_iteration/fec_iteration.lef:$(VIEWS)/fec_iteration.lef:$(VIEWS)/fec_iteration_views.sha \
  $(foreach corner,$(VIEW_CORNERS), \
    fec_iteration/fec_iteration_$(corner).lib:$(VIEWS)/fec_iteration_$(corner).lib:$(VIEWS)/fec_iteration_views.sha)
HANDOFF_PINS = fec_decoder/fec_decoder.pins.csv:$(DECODER)/6_final.def:$(DECODER)/6_final.sha

# Each level's SDC of each mode, written by write_sdc on the final
# database with the port budgets' reference pin chosen, so that the
# hand-off SDC reads without the sign-off tool's sdc.tcl
# $(1) level, $(2) mode
define handoff_sdc
$(BUILD)/$(1)/$(1).$(2).handoff.sha: $(BUILD)/$(1)/6_final.odb FORCE
	@$(PYTHON) flow/stamp.py $$@ $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef constraints/$(1).$(2).sdc \
	  scripts/handoff_sdc.tcl $(BLOCK_LIBS_$(1))

$(BUILD)/$(1)/$(1).$(2).handoff.sdc: $(BUILD)/$(1)/$(1).$(2).handoff.sha
	@mkdir -p $(BUILD)/$(1)/logs
	VARS_TCL=$(call orfs_dir,$(1),objects)/vars.tcl INPUT=$(BUILD)/$(1)/6_final.odb SPEF=$(BUILD)/$(1)/6_final.spef \
	  SDC=constraints/$(1).$(2).sdc OUTPUT=$$@ BLOCK_LIB="$(BLOCK_LIBS_$(1))" \
	  $(OPENROAD) -no_init -no_splash -exit scripts/handoff_sdc.tcl > $(BUILD)/$(1)/logs/handoff_sdc_$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/handoff_sdc_$(2).log; exit 1; }
	CHECK=1 VARS_TCL=$(call orfs_dir,$(1),objects)/vars.tcl INPUT=$(BUILD)/$(1)/6_final.odb SPEF=$(BUILD)/$(1)/6_final.spef \
	  SDC=constraints/$(1).$(2).sdc OUTPUT=$$@ BLOCK_LIB="$(BLOCK_LIBS_$(1))" \
	  $(OPENROAD) -no_init -no_splash -exit scripts/handoff_sdc.tcl > $(BUILD)/$(1)/logs/handoff_sdc_$(2)_check.log 2>&1 \
	  || { rm -f $$@; tail -20 $(BUILD)/$(1)/logs/handoff_sdc_$(2)_check.log; exit 1; }
	@grep -h "^Handoff SDC:" $(BUILD)/$(1)/logs/handoff_sdc_$(2).log
	@written=$$$$(grep -h "^Handoff SDC slack:" $(BUILD)/$(1)/logs/handoff_sdc_$(2).log); \
	read=$$$$(grep -h "^Handoff SDC slack:" $(BUILD)/$(1)/logs/handoff_sdc_$(2)_check.log); \
	echo "$$$$written (source SDC)"; echo "$$$$read (written SDC)"; \
	if [ -z "$$$$written" ] || [ "$$$$written" != "$$$$read" ]; then \
	  echo "handoff_sdc: $$@ does not time the level as its source does"; rm -f $$@; exit 1; fi
endef

$(foreach level,fec_iteration fec_decoder,$(foreach mode,func shift,$(eval $(call handoff_sdc,$(level),$(mode)))))

# A final DEF deleted to save space is written again from the final
# database, which final.tcl saves in the same state
$(BUILD)/%/6_final.def: | $(BUILD)/%/6_final.odb
	@mkdir -p $(BUILD)/$*/logs
	echo "read_db $|; write_def $@" | $(OPENROAD) -no_init -no_splash -exit > $(BUILD)/$*/logs/6_final_def.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/6_final_def.log; exit 1; }

# GDS, abstract, Liberty, netlists, parasitics and constraints of both
# levels and the top's pin list, each view read back by a tool that
# uses it, and a manifest of them. Every step runs, and the target
# fails at the end if any failed.
handoff: $(ITERATION)/6_final.gds $(DECODER)/6_final.gds $(ITERATION)/6_final.def $(DECODER)/6_final.def \
         $(VIEWS)/fec_iteration.lef \
         $(foreach level,fec_iteration fec_decoder,$(foreach mode,func shift,$(BUILD)/$(level)/$(level).$(mode).handoff.sdc))
	rm -rf $(HANDOFF) $(HANDOFF_READBACK) && mkdir -p $(HANDOFF)/fec_iteration $(HANDOFF)/fec_decoder
	for file in $(HANDOFF_FILES); do \
	  IFS=: read name source stamp <<< "$$file"; \
	  cp $$source $(HANDOFF)/$$name || exit 1; \
	done
	$(PYTHON) scripts/pin_list.py $(DECODER)/6_final.def $(HANDOFF)/fec_decoder/fec_decoder.pins.csv
	@status=0; \
	$(READBACK_PYTHON) scripts/handoff_readback.py --folder $(HANDOFF) --out $(HANDOFF_READBACK) \
	  --top-vars $(call orfs_dir,fec_decoder,objects)/vars.tcl \
	  --block-vars $(call orfs_dir,fec_iteration,objects)/vars.tcl || status=1; \
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --readback $(HANDOFF_READBACK)/readback.json \
	  --run fec_iteration=$(RUN_fec_iteration) --run fec_decoder=$(RUN_fec_decoder) \
	  $(HANDOFF_FILES) $(HANDOFF_PINS) || status=1; \
	$(PYTHON) scripts/no_256x128.py $(HANDOFF) > $(HANDOFF_READBACK)/no_256x128.log || status=1; \
	grep -E "^(FAIL|no_256x128)" $(HANDOFF_READBACK)/no_256x128.log; \
	if [ $$status -ne 0 ]; then echo "handoff: FAIL"; exit 1; fi; \
	echo "handoff: PASS, $(HANDOFF)/manifest.txt"

clean-iteration:
	rm -rf $(ITERATION)

clean-decoder:
	rm -rf $(DECODER)

# Test command and the protocol model
include tests/ci.mk

# Scan shift simulation, outside CI
include tests/scan.mk

# Own checks beside sign-off, and their planted faults
include tests/own.mk
