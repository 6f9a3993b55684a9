# LEVELS
# tmc_top is the production part at HIDDEN = 6 (release 2.1). tmc_top_h8 is the
# derivative at HIDDEN = 8, with a top of its own name (rtl/gen_tmc_top_h8.py)
# and its own design file, outline, layout and sign-off: make LEVEL=tmc_top_h8.
LEVEL       ?= tmc_top
ifeq ($(LEVEL),tmc_top)
DESIGN      := tmc_top
PLAN_HIDDEN := 6
DESIGN_FILE := design.json
else ifeq ($(LEVEL),tmc_top_h8)
DESIGN      := tmc_top_h8
PLAN_HIDDEN := 8
DESIGN_FILE := designs/tmc_top_h8.json
else
$(error LEVEL is tmc_top or tmc_top_h8, not $(LEVEL))
endif
# The width comes from the level, or from the command line for a study. An
# outer make of the other level exports its own HIDDEN, which is dropped here.
ifeq ($(origin HIDDEN),environment)
HIDDEN      := $(PLAN_HIDDEN)
endif
HIDDEN      ?= $(PLAN_HIDDEN)
THREADS     ?= 8
# Folders of the own checks of the derivative end in _h8
LEVEL_SUFFIX := $(if $(filter tmc_top_h8,$(LEVEL)),_h8)
# The sign-off file that names the level's limits and supply feed
SIGNOFF_COMMON := $(if $(LEVEL_SUFFIX),signoff/tmc_top_h8.toml,signoff/tmc_top.common.toml)
SIGNOFF_FEED   := $(if $(LEVEL_SUFFIX),signoff/tmc_top_h8.feed.toml,signoff/tmc_top.common.toml)

include tools/tools.mk

# BUILD FOLDERS
# The planned width of a level builds in build/LEVEL, every other width beside it.
BUILD    := build/$(DESIGN)$(if $(filter-out $(PLAN_HIDDEN),$(HIDDEN)),_hidden$(HIDDEN))
PLATFORM := build/platform/asap7_m1_m7
FLOW_HOME ?= /opt/orfs/flow
KIT      := $(FLOW_HOME)/platforms/asap7
STAMPS   := $(BUILD)/stamps
LOGS     := $(BUILD)/logs
REPORTS  := $(BUILD)/reports

# SOURCES
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
SDC_FUNC  ?= constraints/tmc_func.sdc
SDC_SHIFT ?= constraints/tmc_shift.sdc
SDC_HELPERS := /opt/signoff
SCAN_SWAP   ?= flow/scan_swap.tcl
SCAN_STITCH ?= flow/scan_stitch.tcl
SCAN_RESTITCH ?= flow/scan_restitch.tcl

# LIBRARIES, SLOW CORNER
# LVT gives flops, clock gates and clock buffers. SLVT adds only combinational cells.
LIB_DIR      := $(KIT)/lib/NLDM
LVT_LIBS     := $(foreach g,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
                  SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(g))
SLVT_LIBS    := $(foreach g,AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz OA_SLVT_SS_nldm_211120.lib.gz \
                  SIMPLE_SLVT_SS_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(g))
MACROS       := fakeram_32x46 fakeram7_256x32 fakeram7_128x64
MACRO_LIBS   := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS   := $(foreach m,$(MACROS),$(KIT)/lef/$(m).lef)
CELL_LEFS    := $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TECH_LEF     := $(PLATFORM)/tech_m1_M7.lef

# DFFHQx4 has no scan twin. The small and fractional drives are left out to ease routing.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export DESIGN HIDDEN THREADS BUILD PLATFORM KIT REPORTS FLOW_HOME
export FLOW_LIBS := $(LVT_LIBS) $(SLVT_LIBS) $(MACRO_LIBS)
export FLOW_LIBS_TYPICAL := $(subst _SS_,_TT_,$(LVT_LIBS) $(SLVT_LIBS)) $(MACRO_LIBS)
export FLOW_LIBS_FAST := $(subst _SS_,_FF_,$(LVT_LIBS) $(SLVT_LIBS)) $(MACRO_LIBS)
export FLOW_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
export FLOW_SDC  := $(SDC_FUNC)
export FLOW_DONT_USE := $(DONT_USE)
export FLOW_SCAN_SWAP := $(SCAN_SWAP)
export FLOW_SCAN_STITCH := $(SCAN_STITCH)
export FLOW_SCAN_RESTITCH := $(SCAN_RESTITCH)
export FLOW_CTS_ARGS := $(PNR_CTS_ARGS)
export FLOW_ECO_HOOK := $(PNR_ECO_HOOK)

.DELETE_ON_ERROR:
.PHONY: drc-seeds all platform synth floorplan gpl spares place cts grt route final eco gds handoff signoff picture picture-final picture-spares ci-flow equiv check-flow check-floorplan \
        check-floorplan-bad scan-sim scan-sim-broken signoff-early clean-flow tool-versions FORCE
FORCE:

all: place

# STAGE STAMPS
# A stamp holds the checksum of a stage's input files and settings. It is
# rewritten only when that changes, so a stage reruns on new content and never
# on a new date. Upstream results are built before their checksum is taken.
define stamp
$(STAMPS)/$(1).sum: FORCE $(4) | platform
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

# One batch session a stage; its summary lines start with "flow:"
define pnr_stage
	@mkdir -p $(LOGS) $(REPORTS)
	$(PNR_RUN) -log $(LOGS)/$(1).log $(2) > /dev/null 2>&1 || { tail -40 $(LOGS)/$(1).log; exit 1; }
	@grep -h "^flow:" $(LOGS)/$(1).log || true
endef

# TRIMMED STACK
# Rebuilt from the installed kit at every build. Unchanged files keep their
# content, so no stage reruns for it.
platform:
	@tclsh flow/trim_stack.tcl $(KIT) $(PLATFORM) M7

# SYNTHESIS
# SYNTH_LIKE: the choices of an earlier synthesis, which this one follows
SYNTH_LIKE ?=
SYNTH_INPUTS := $(RTL_FILES) $(SDC_FUNC) $(SDC_HELPERS)/sdc.tcl $(SYNTH_SCRIPT) tools/tools.mk $(SYNTH_LIKE)
$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(HIDDEN) $(DONT_USE) $(LVT_LIBS) $(SLVT_LIBS) $(MACRO_LIBS),))

$(BUILD)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS) $(REPORTS)
	rm -rf $(BUILD)/1_synth.stages
	SYNTH_TOP=$(DESIGN) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_PARAMETERS="HIDDEN=$(HIDDEN)" \
	SYNTH_SDC=$(SDC_FUNC) SYNTH_SDC_DIR=$(SDC_HELPERS) SYNTH_CELL_LIBS="$(LVT_LIBS) $(SLVT_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=2 SYNTH_STAGES=$(BUILD)/1_synth.stages \
	SYNTH_REPORTS=$(REPORTS) SYNTH_NETLIST=$@.tmp SYNTH_CHOICES=$(BUILD)/1_synth.choices SYNTH_LIKE=$(SYNTH_LIKE) \
	$(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1 || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	mv $@.tmp $@
	@grep -h "$(SYNTH_SUMMARY)" $(LOGS)/1_synth.log || true

synth: $(BUILD)/1_synth.v

# FLOORPLAN: outline, macros, pins, scan swap, taps, power grid
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(TECH_LEF) $(PLATFORM)/setRC.tcl $(SDC_FUNC) $(SDC_HELPERS)/sdc.tcl
# PIN_TABLE: the pins of release 1.2, which release 2.0 keeps (flow/pin_table.py
# wrote it from the final layout of release 1.2); empty for the base of release 1.2
# and for the derivative, whose pins the rules of flow/settings.tcl place
PIN_TABLE ?= $(if $(filter tmc_top,$(LEVEL)),flow/pins_1_2.tsv)
export FLOW_PIN_TABLE := $(PIN_TABLE)
# FLOW_RELEASE 1.1: the settings of release 1.1, for the base of release 1.2 (flow/settings.tcl)
FLOW_RELEASE ?=
export FLOW_RELEASE
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v $(FLOW_COMMON) $(PLATFORM)/make_tracks.tcl flow/floorplan.tcl \
                    flow/zones.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl $(SCAN_SWAP) $(PIN_TABLE)
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(DONT_USE) $(PIN_TABLE) $(FLOW_RELEASE),$(BUILD)/1_synth.v))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call pnr_stage,2_floorplan,flow/floorplan.tcl)

floorplan: $(BUILD)/2_floorplan.odb

# GLOBAL PLACEMENT AND SCAN STITCH
GPL_INPUTS := $(BUILD)/2_floorplan.odb $(FLOW_COMMON) flow/global_place.tcl flow/report_timing.tcl \
              $(SCAN_STITCH)
$(eval $(call stamp,gpl,$(GPL_INPUTS),,$(BUILD)/2_floorplan.odb))

$(BUILD)/3_1_gpl.odb: $(STAMPS)/gpl.sum
	$(call pnr_stage,3_1_gpl,flow/global_place.tcl)

gpl: $(BUILD)/3_1_gpl.odb

# SPARE CELLS
SPARES_INPUTS := $(BUILD)/3_1_gpl.odb $(FLOW_COMMON) flow/spares.tcl flow/report_timing.tcl
$(eval $(call stamp,spares,$(SPARES_INPUTS),,$(BUILD)/3_1_gpl.odb))

$(BUILD)/3_1_spares.odb: $(STAMPS)/spares.sum
	$(call pnr_stage,3_1_spares,flow/spares.tcl)

spares: $(BUILD)/3_1_spares.odb

# REPAIR AND DETAILED PLACEMENT
PLACE_INPUTS := $(BUILD)/3_1_spares.odb $(FLOW_COMMON) flow/place.tcl flow/report_timing.tcl
$(eval $(call stamp,place,$(PLACE_INPUTS),,$(BUILD)/3_1_spares.odb))

$(BUILD)/3_2_place.odb: $(STAMPS)/place.sum
	$(call pnr_stage,3_2_place,flow/place.tcl)

place: $(BUILD)/3_2_place.odb

# CLOCK TREE, TIMING AND HOLD REPAIR
CTS_INPUTS := $(BUILD)/3_2_place.odb $(FLOW_COMMON) flow/cts.tcl flow/gate_clones.tcl flow/clock_trunk.tcl flow/port_registers.tcl flow/clock_trim.tcl flow/clock_balance.tcl flow/report_timing.tcl $(SCAN_RESTITCH)
$(eval $(call stamp,cts,$(CTS_INPUTS),$(FLOW_LIBS_TYPICAL) $(FLOW_LIBS_FAST) $(PNR_CTS_ARGS) $(FLOW_CLONE_SINKS) $(FLOW_CLONE_SPAN) $(FLOW_TRUNK_LEVELS) $(FLOW_GATE_NETS) $(FLOW_BALANCE_WIDTH),$(BUILD)/3_2_place.odb))

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sum
	$(call pnr_stage,4_cts,flow/cts.tcl)

cts: $(BUILD)/4_cts.odb

# GLOBAL ROUTE AND REPAIR ON ROUTED WIRES
GRT_INPUTS := $(BUILD)/4_cts.odb $(FLOW_COMMON) flow/global_route.tcl flow/report_timing.tcl
$(eval $(call stamp,grt,$(GRT_INPUTS),,$(BUILD)/4_cts.odb))

$(BUILD)/5_1_grt.odb: $(STAMPS)/grt.sum
	$(call pnr_stage,5_1_grt,flow/global_route.tcl)

grt: $(BUILD)/5_1_grt.odb

# DETAILED ROUTE
ROUTE_INPUTS := $(BUILD)/5_1_grt.odb $(FLOW_COMMON) flow/detail_route.tcl
$(eval $(call stamp,route,$(ROUTE_INPUTS),,$(BUILD)/5_1_grt.odb))

$(BUILD)/5_2_route.odb: $(STAMPS)/route.sum
	$(call pnr_stage,5_2_route,flow/detail_route.tcl)

route: $(BUILD)/5_2_route.odb

# FILL, FINAL LAYOUT AND EXTRACTION
FINAL_INPUTS := $(BUILD)/5_2_route.odb $(FLOW_COMMON) flow/final.tcl flow/report_timing.tcl $(PLATFORM)/rcx_patterns.rules
$(eval $(call stamp,final,$(FINAL_INPUTS),,$(BUILD)/5_2_route.odb))

$(BUILD)/6_final.odb: $(STAMPS)/final.sum
	$(call pnr_stage,6_final,flow/final.tcl)

final: $(BUILD)/6_final.odb

# ECO ON THE ROUTED DESIGN
# Extracted timing, repair, incremental global route and detailed route of
# the touched nets. Its result is the layout that is signed off and handed on.
# Hold at the fast corner is repaired once more in a session of that corner
# alone, then slew and capacitance in one of the slow corner alone, then hold
# again where that left a miss, and the last session writes the parasitics
# and the reports.
ECO_INPUTS := $(BUILD)/6_final.odb $(FLOW_COMMON) flow/eco.tcl flow/eco_hold.tcl flow/extract_spef.tcl flow/eco_limits.tcl flow/eco_report.tcl $(PNR_ECO_HOOK) \
              flow/report_timing.tcl $(PLATFORM)/rcx_patterns.rules
$(eval $(call stamp,eco,$(ECO_INPUTS),$(FLOW_LIBS_FAST),$(BUILD)/6_final.odb))

$(BUILD)/6_1_eco.odb: $(STAMPS)/eco.sum
	$(call pnr_stage,6_1_repair,flow/eco.tcl)
	$(call pnr_stage,6_1_eco_hold,flow/eco_hold.tcl)
	$(call pnr_stage,6_1_eco_limits,flow/eco_limits.tcl)
	ECO_HOLD_FROM=6_1_eco $(PNR_RUN) -log $(LOGS)/6_1_eco_hold_again.log flow/eco_hold.tcl > /dev/null 2>&1 \
	  || { tail -40 $(LOGS)/6_1_eco_hold_again.log; exit 1; }
	@grep -h "^flow:" $(LOGS)/6_1_eco_hold_again.log || true
	$(call pnr_stage,6_1_eco,flow/eco_report.tcl)

eco: $(BUILD)/6_1_eco.odb

# FINAL LAYOUT
# The layout that is streamed, handed off and checked: the ECO stage here, or
# a metal-only change made on it (RELEASE 1.2 below).
FINAL ?= $(BUILD)/6_1_eco
FINAL_STAGE = $(notdir $(FINAL))
export FLOW_FINAL := $(FINAL)

# GDS
# The standard cells come from the kit's layouts. The fakerams have none and
# stay empty cells of their own name. The layer check runs on every stream.
GDS_CELLS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_TECH  := $(KIT)/KLayout/asap7.lyt

$(FINAL).gds: $(FINAL).odb flow/stream_gds.py flow/check_gds_layers.py
	@mkdir -p $(LOGS)
	python3 flow/stream_gds.py $(FINAL).def $@.part --tech $(GDS_TECH) --lef $(TECH_LEF) $(CELL_LEFS) \
	  --cells $(GDS_CELLS) --abstract $(MACRO_LEFS) > $(LOGS)/6_2_gds.log 2>&1 || { tail -5 $(LOGS)/6_2_gds.log; exit 1; }
	python3 flow/check_gds_layers.py $@.part >> $(LOGS)/6_2_gds.log 2>&1 || { tail -5 $(LOGS)/6_2_gds.log; exit 1; }
	mv $@.part $@
	@grep -h "^stream:\|^gds: pass" $(LOGS)/6_2_gds.log

gds: $(FINAL).gds

# The layer check of the own checks reads the final GDS
GDS_LAYOUT := $(FINAL).gds

# HAND-OFF VIEWS
# Each timing model is written in a session with its own corner alone, from
# the functional constraints without set_driving_cell.
HANDOFF ?= $(dir $(FINAL))handoff
# The derivative also gets a timing model of the shift mode at each corner:
# the scan flops' setup and hold arcs at SI hold only with scan_en high, so a
# functional model misstates the scan inputs in shift mode.
SHIFT_MODELS  := $(if $(LEVEL_SUFFIX),$(foreach corner,ss tt ff,$(DESIGN)_shift_$(corner).lib))
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef \
                 $(foreach corner,ss tt ff,$(HANDOFF)/$(DESIGN)_$(corner).lib) $(addprefix $(HANDOFF)/,$(SHIFT_MODELS)) \
                 $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc $(HANDOFF)/$(DESIGN)_scan_chains.tsv \
                 $(HANDOFF)/$(DESIGN)_spares.tsv

# The abstract and the timing models are also committed in views/, and sign-off
# compares them with the ones just built. make views copies them there.
DELIVERED_VIEWS := $(DESIGN).lef $(foreach corner,ss tt ff,$(DESIGN)_$(corner).lib) $(SHIFT_MODELS)

$(HANDOFF)/$(DESIGN).gds: $(FINAL).gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef: $(HANDOFF)/$(DESIGN).%: $(FINAL).odb
	@mkdir -p $(HANDOFF)
	cp $(FINAL).$* $@

$(HANDOFF)/model_func.sdc: $(SDC_FUNC)
	@mkdir -p $(HANDOFF)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/model_shift.sdc: $(SDC_SHIFT)
	@mkdir -p $(HANDOFF)
	grep -v '^set_driving_cell' $< > $@

MODEL_CORNER_ss := slow
MODEL_CORNER_tt := typical
MODEL_CORNER_ff := fast

# The first line of each view names the step that made it, in place of the
# tool's own stamp, so that a view from an unchanged layout is unchanged. The
# abstract keeps its obstructions on the routing layers M1 to M7 alone; the
# writer also blocks the threshold-voltage implant layers, which no router reads.
$(HANDOFF)/$(DESIGN)_shift_%.lib: $(FINAL).odb $(HANDOFF)/model_shift.sdc flow/timing_model.tcl
	MODEL_CORNER=$(MODEL_CORNER_$*) MODEL_NAME=shift_$* \
	MODEL_SDC=$(HANDOFF)/model_shift.sdc MODEL_OUT=$@.raw \
	  $(PNR_RUN) -log $(LOGS)/handoff_shift_$*.log flow/timing_model.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/handoff_shift_$*.log; exit 1; }
	{ echo '/* Timing model of $(DESIGN) in shift mode at the $(MODEL_CORNER_$*) corner, generated by make handoff from the layout $(FINAL_STAGE) */'; \
	  sed '1{/generated-by/d}' $@.raw; } > $@
	rm -f $@.raw

$(HANDOFF)/$(DESIGN)_%.lib: $(FINAL).odb $(HANDOFF)/model_func.sdc flow/timing_model.tcl
	MODEL_CORNER=$(MODEL_CORNER_$*) MODEL_NAME=$* \
	MODEL_SDC=$(HANDOFF)/model_func.sdc MODEL_OUT=$@.raw \
	  $(PNR_RUN) -log $(LOGS)/handoff_$*.log flow/timing_model.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/handoff_$*.log; exit 1; }
	{ echo '/* Timing model of $(DESIGN) at the $(MODEL_CORNER_$*) corner, generated by make handoff from the layout $(FINAL_STAGE) */'; \
	  sed '1{/generated-by/d}' $@.raw; } > $@
	rm -f $@.raw

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_func.sdc: $(FINAL).odb flow/abstract.tcl
	@mkdir -p $(HANDOFF)
	ABSTRACT_LEF=$(HANDOFF)/$(DESIGN).lef.raw ABSTRACT_MODE_SDC=$(SDC_FUNC) ABSTRACT_SDC=$(HANDOFF)/$(DESIGN)_func.sdc \
	  $(PNR_RUN) -log $(LOGS)/handoff_func.log flow/abstract.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/handoff_func.log; exit 1; }
	{ echo '# Abstract of $(DESIGN), generated by make handoff from the layout $(FINAL_STAGE)'; \
	  sed '1{/generated-by/d}' $(HANDOFF)/$(DESIGN).lef.raw \
	    | awk '/^  OBS/ {obs = 1; keep = 1} /^  END/ {obs = 0; keep = 1} obs && /^    LAYER / {keep = ($$2 ~ /^M[1-7]$$/)} !obs || keep'; \
	} > $(HANDOFF)/$(DESIGN).lef
	rm -f $(HANDOFF)/$(DESIGN).lef.raw

$(HANDOFF)/$(DESIGN)_shift.sdc: $(FINAL).odb flow/abstract.tcl $(SDC_SHIFT)
	@mkdir -p $(HANDOFF)
	ABSTRACT_MODE_SDC=$(SDC_SHIFT) ABSTRACT_SDC=$@ \
	  $(PNR_RUN) -log $(LOGS)/handoff_shift.log flow/abstract.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/handoff_shift.log; exit 1; }

$(HANDOFF)/$(DESIGN)_scan_chains.tsv: $(FINAL).odb
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/scan_chains_tree.tsv $@

# The spare cells, for the chip's ECO planning, from the census of the final layout
$(HANDOFF)/$(DESIGN)_spares.tsv: $(FINAL).odb flow/check_spares.py flow/settings.tcl
	@mkdir -p $(HANDOFF)
	$(SPARES_CHECK) --def $(FINAL).def $(SPARES_USED) --list $@.part > $(LOGS)/handoff_spares.log || { tail -5 $(LOGS)/handoff_spares.log; exit 1; }
	mv $@.part $@

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

.PHONY: views
VIEWS_FOLDER := views$(if $(LEVEL_SUFFIX),/$(DESIGN))
views: $(addprefix $(HANDOFF)/,$(DELIVERED_VIEWS))
	@mkdir -p $(VIEWS_FOLDER)
	cp $^ $(VIEWS_FOLDER)/

# INTEGRATION
# The views as the chip takes them. The abstract is held to the netlist's
# ports, the pin edges and layers of the settings, the frozen die and
# sign-off's feed points. A small top places the block from its views alone
# and times its ports at each corner and in both modes, against the same ports
# timed flat on the routed block. None of these targets builds the layout.
# They read what is there and fail on what is missing.
VIEWS         ?= $(HANDOFF)
PORT_NETLIST  ?= $(HANDOFF)/$(DESIGN).v
BLOCK_NETLIST ?= $(FINAL).v
BLOCK_SPEF    ?= $(FINAL).spef
INTEGRATION   ?= build/integration$(LEVEL_SUFFIX)
INTEGRATION_CORNERS ?= slow typical fast
INTEGRATION_TOLERANCE ?= 3
INTEGRATION_RUN_NAME ?= integration_trial
INTEGRATION_MODEL ?=
# The chip slice instantiates tmc_top; the derivative's trial takes a copy that instantiates it
INTEGRATION_TOP := $(if $(LEVEL_SUFFIX),$(INTEGRATION)/chip_slice.v,tests/integration/chip_slice.v)
MODEL_NAME_slow    := ss
MODEL_NAME_typical := tt
MODEL_NAME_fast    := ff
ABSTRACT_CHECK = $(PYTHON_EXE) flow/check_abstract.py --netlist $(PORT_NETLIST) --tech $(TECH_LEF) \
                 --tracks $(PLATFORM)/make_tracks.tcl --macro $(DESIGN) --signoff $(SIGNOFF_FEED)
INTEGRATION_ENV = INTEGRATION_OUT=$(INTEGRATION) INTEGRATION_VIEWS=$(VIEWS) INTEGRATION_MACROS="$(MACROS)" \
                  INTEGRATION_LEFS="$(TECH_LEF) $(CELL_LEFS)" INTEGRATION_TOP=$(INTEGRATION_TOP) \
                  BLOCK_NETLIST=$(BLOCK_NETLIST) BLOCK_SPEF=$(BLOCK_SPEF)
.PHONY: check-abstract check-abstract-bad integration-trial integration-trial-bad
integration-trial integration-trial-bad integration-corner-%: THREADS = 4

check-abstract: platform
	$(ABSTRACT_CHECK) $(VIEWS)/$(DESIGN).lef

check-abstract-bad: platform
	@mkdir -p $(INTEGRATION)/abstract_bad
	$(PYTHON_EXE) tests/cases/abstract_bad/damage.py $(VIEWS)/$(DESIGN).lef $(INTEGRATION)/abstract_bad/$(DESIGN).lef
	! $(ABSTRACT_CHECK) $(INTEGRATION)/abstract_bad/$(DESIGN).lef > $(INTEGRATION)/abstract_bad/check.log
	@cat $(INTEGRATION)/abstract_bad/check.log
	@while read -r finding; do grep -qF "$$finding" $(INTEGRATION)/abstract_bad/check.log || { echo "missed: $$finding"; exit 1; }; done \
	  < tests/cases/abstract_bad/expected$(LEVEL_SUFFIX).txt

# One session a corner and mode for each view: the routed block first, whose
# clock arrivals place the top's port budgets, then the top. Any warning or
# error that names the block fails the trial.
integration-corner-%: platform
	@mkdir -p $(INTEGRATION)
	$(if $(LEVEL_SUFFIX),sed 's/^  tmc_top u_tmc /  $(DESIGN) u_tmc /' tests/integration/chip_slice.v > $(INTEGRATION_TOP))
	$(if $(LEVEL_SUFFIX),grep -q '^  $(DESIGN) u_tmc ' $(INTEGRATION_TOP))
	@for mode in func shift; do \
	  sdc=$(SDC_FUNC); if [ $$mode = shift ]; then sdc=$(SDC_SHIFT); fi; \
	  $(INTEGRATION_ENV) INTEGRATION_CORNER=$* INTEGRATION_MODE=$$mode INTEGRATION_SDC=$$sdc \
	    $(PNR_RUN) -log $(INTEGRATION)/$*_$${mode}_flat.log flow/integration_flat.tcl > /dev/null 2>&1 \
	    || { tail -20 $(INTEGRATION)/$*_$${mode}_flat.log; exit 1; }; \
	  $(PYTHON_EXE) flow/integration_sdc.py --netlist $(PORT_NETLIST) --clocks $(INTEGRATION)/$*_clocks.tsv \
	    --signoff $(SIGNOFF_COMMON) --design $(DESIGN) \
	    --mode $$mode --out $(INTEGRATION)/$*_$${mode}_top.sdc || exit 1; \
	  $(INTEGRATION_ENV) INTEGRATION_CORNER=$* INTEGRATION_MODE=$$mode INTEGRATION_SDC=$(INTEGRATION)/$*_$${mode}_top.sdc \
	  INTEGRATION_MODEL=$(or $(INTEGRATION_MODEL),$(VIEWS)/$(DESIGN)_$(if $(SHIFT_MODELS),$$(test $$mode = shift && echo shift_))$(MODEL_NAME_$*).lib) \
	    $(PNR_RUN) -log $(INTEGRATION)/$*_$${mode}_model.log flow/integration_trial.tcl > /dev/null 2>&1 \
	    || { tail -20 $(INTEGRATION)/$*_$${mode}_model.log; exit 1; }; \
	  grep -h "^integration:\|#access points\|#stdCellPinNoAp" $(INTEGRATION)/$*_$${mode}_model.log; \
	  if grep -E "WARNING|ERROR" $(INTEGRATION)/$*_$${mode}_model.log | grep -E "$(DESIGN)|u_tmc"; then \
	    echo "integration: FAIL messages on the block in $(INTEGRATION)/$*_$${mode}_model.log (above)"; exit 1; fi; \
	done
	@cat $(INTEGRATION)/$*_clocks.tsv
	$(PYTHON_EXE) flow/compare_ports.py --corner $* --folder $(INTEGRATION) --tolerance $(INTEGRATION_TOLERANCE) \
	  --run $(INTEGRATION_RUN_NAME)

integration-trial: check-abstract
	@status=0; for corner in $(INTEGRATION_CORNERS); do \
	  $(MAKE) --no-print-directory integration-corner-$$corner || status=1; done; exit $$status

# The slow model with the setup arc of one stub input taken out must fail the
# comparison on that port.
integration-trial-bad: platform
	@mkdir -p $(INTEGRATION)/model_bad
	$(PYTHON_EXE) tests/cases/model_bad/remove_arc.py $(VIEWS)/$(DESIGN)_ss.lib $(INTEGRATION)/model_bad/$(DESIGN)_ss.lib \
	  'stub0_data[19]' setup_rising
	! $(MAKE) --no-print-directory integration-corner-slow INTEGRATION=$(INTEGRATION)/model_bad \
	  INTEGRATION_MODEL=$(INTEGRATION)/model_bad/$(DESIGN)_ss.lib > $(INTEGRATION)/model_bad/trial.log 2>&1
	@grep -h "^ports:" $(INTEGRATION)/model_bad/trial.log
	@while read -r finding; do grep -qF "$$finding" $(INTEGRATION)/model_bad/trial.log || { echo "missed: $$finding"; exit 1; }; done \
	  < tests/cases/model_bad/expected.txt

# PICTURE OF THE PLACED DESIGN
PICTURE := runs/$(DESIGN)$(if $(filter-out $(PLAN_HIDDEN),$(HIDDEN)),_hidden$(HIDDEN))_place.png
picture: $(PICTURE)
$(PICTURE): $(BUILD)/3_2_place.odb
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/3_2_place.def PICTURE_PNG=$(abspath $@) \
	PICTURE_RESOLUTION=0.4 openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
	@test -s $@ || { tail -5 $(LOGS)/picture.log; exit 1; }

# Picture of the final layout
PICTURE_FINAL := runs/$(DESIGN)$(if $(filter-out $(PLAN_HIDDEN),$(HIDDEN)),_hidden$(HIDDEN))_final.png
picture-final: $(PICTURE_FINAL)
$(PICTURE_FINAL): $(FINAL).odb
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL).def PICTURE_PNG=$(abspath $@) PICTURE_ROUTED=1 \
	PICTURE_RESOLUTION=0.6 openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture_final.log 2>&1
	@test -s $@ || { tail -5 $(LOGS)/picture_final.log; exit 1; }

# Picture of the spare groups on the final layout
PICTURE_SPARES := runs/$(DESIGN)$(if $(filter-out $(PLAN_HIDDEN),$(HIDDEN)),_hidden$(HIDDEN))_spares.png
picture-spares: $(PICTURE_SPARES)
$(PICTURE_SPARES): $(FINAL).odb
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL).def PICTURE_PNG=$(abspath $@) PICTURE_SPARES=1 \
	PICTURE_RESOLUTION=0.3 openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture_spares.log 2>&1
	@test -s $@ || { tail -5 $(LOGS)/picture_spares.log; exit 1; }

# HOLD PATHS
# The hold paths of a saved stage in one mode at one corner, for reading the
# cause of hold repair: 4_1_tree is the tree before any repair.
HOLD_STAGE  ?= 4_1_tree
HOLD_MODE   ?= shift
HOLD_CORNER ?= fast
HOLD_MARGIN ?= 0
.PHONY: hold-paths
hold-paths:
	HOLD_SDC=$(if $(filter shift,$(HOLD_MODE)),$(SDC_SHIFT),$(SDC_FUNC)); \
	REPORT_STAGE=$(HOLD_STAGE) REPORT_SDC=$$HOLD_SDC REPORT_CORNER=$(HOLD_CORNER) REPORT_MARGIN=$(HOLD_MARGIN) \
	REPORT_OUT=$(REPORTS)/$(HOLD_STAGE)_$(HOLD_MODE)_$(HOLD_CORNER)_hold_paths.rpt \
	  $(PNR_RUN) -log $(LOGS)/hold_paths.log flow/report_hold_paths.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/hold_paths.log; exit 1; }
	@grep -h "^flow:" $(LOGS)/hold_paths.log

# CLOCK STUDY
# The hold endpoints of the tree before any repair, in both modes at each
# corner, classed by where their launch and capture clock paths part; the
# endpoints that the layout's hold repair buffered, classed the same way on
# the final layout at the fast corner; and the core_clk skew and mean
# register insertion delay of the final layout at each corner on its
# extracted parasitics (flow/clock_report.tcl, flow/clock_study.py).
# CLOCK_FINAL names the final layout, CLOCK_LABEL the layout in the tables.
CLOCK_FINAL ?= $(FINAL)
CLOCK_STUDY ?= $(BUILD)/clock_study
CLOCK_LABEL ?= $(notdir $(BUILD))
# Worst slew at the clock pins of the final layout at each corner on its
# extracted parasitics, by kind of pin (register, clock gate, SRAM) and clock
# (flow/clock_pin_slew.tcl). Sign-off's clock-pin slew figure counts the
# register pins alone.
SLEW_STUDY ?= $(BUILD)/clock_pin_slew
.PHONY: clock-pin-slew
clock-pin-slew: THREADS = 2
clock-pin-slew:
	@mkdir -p $(SLEW_STUDY)
	@for corner in slow typical fast; do echo $$corner; done | xargs -P 3 -L 1 sh -c ' \
	  SLEW_DB=$(CLOCK_FINAL) SLEW_CORNER=$$0 SLEW_SDC=$(SDC_FUNC) SLEW_SPEF=$(CLOCK_FINAL).spef SLEW_OUT=$(SLEW_STUDY)/$$0.tsv \
	    $(PNR_RUN) -log $(SLEW_STUDY)/$$0.log flow/clock_pin_slew.tcl > /dev/null 2>&1 || { tail -5 $(SLEW_STUDY)/$$0.log; exit 1; }'
	@for corner in slow typical fast; do \
	  awk -F'\t' -v corner=$$corner 'NR > 1 { key = $$1 " " $$2; n[key]++; if ($$5 + 0 > worst[key] + 0) { worst[key] = $$5; at[key] = $$3 } } \
	    END { for (key in n) printf "%-8s %-18s %6d pins, worst %7.2f ps at %s\n", corner, key, n[key], worst[key], at[key] }' \
	    $(SLEW_STUDY)/$$corner.tsv | sort -k2,3; done | tee $(SLEW_STUDY)/summary.txt

.PHONY: clock-study
clock-study: THREADS = 2
clock-study:
	@mkdir -p $(CLOCK_STUDY)
	@for corner in slow typical fast; do for mode in func shift; do echo "tree $$corner $$mode"; done; \
	  echo "final $$corner func"; done | xargs -P 6 -L 1 sh -c ' \
	  sdc=$(SDC_FUNC); if [ $$2 = shift ]; then sdc=$(SDC_SHIFT); fi; \
	  if [ $$0 = tree ]; then database=$(BUILD)/4_1_tree; spef=; hold=0; else database=$(CLOCK_FINAL); spef=$(CLOCK_FINAL).spef; hold=; fi; \
	  CLOCK_DB=$$database CLOCK_CORNER=$$1 CLOCK_SDC=$$sdc CLOCK_SPEF=$$spef CLOCK_HOLD=$$hold CLOCK_OUT=$(CLOCK_STUDY)/$$0_$$1_$$2 \
	    $(PNR_RUN) -log $(CLOCK_STUDY)/$$0_$$1_$$2.log flow/clock_report.tcl > /dev/null 2>&1 || { tail -5 $(CLOCK_STUDY)/$$0_$$1_$$2.log; exit 1; }'
	python3 flow/buffer_census.py $(BUILD) --stage $(notdir $(CLOCK_FINAL)) --chains $(BUILD)/scan_chains_tree.tsv \
	  --hold-ends $(CLOCK_STUDY)/hold_ends.tsv \
	  > $(CLOCK_STUDY)/census.txt || { cat $(CLOCK_STUDY)/census.txt; exit 1; }
	CLOCK_DB=$(CLOCK_FINAL) CLOCK_CORNER=fast CLOCK_SDC=$(SDC_FUNC) CLOCK_SPEF=$(CLOCK_FINAL).spef CLOCK_ENDS=$(CLOCK_STUDY)/hold_ends.tsv \
	CLOCK_OUT=$(CLOCK_STUDY)/buffered_fast_func $(PNR_RUN) -log $(CLOCK_STUDY)/buffered.log flow/clock_report.tcl > /dev/null 2>&1 \
	  || { tail -5 $(CLOCK_STUDY)/buffered.log; exit 1; }
	python3 flow/clock_study.py $(foreach c,slow typical fast,$(foreach m,func shift,$(CLOCK_STUDY)/tree_$(c)_$(m))) \
	  --label $(CLOCK_LABEL) --tsv $(CLOCK_STUDY)/tree.tsv > $(CLOCK_STUDY)/tree.txt
	python3 flow/clock_study.py $(foreach c,slow typical fast,$(CLOCK_STUDY)/final_$(c)_func) \
	  --label $(CLOCK_LABEL) --tsv $(CLOCK_STUDY)/final.tsv > $(CLOCK_STUDY)/final.txt
	python3 flow/clock_study.py $(CLOCK_STUDY)/buffered_fast_func --margin 1e9 --buffers $(CLOCK_STUDY)/hold_ends.tsv \
	  --label $(CLOCK_LABEL) --tsv $(CLOCK_STUDY)/buffered.tsv > $(CLOCK_STUDY)/buffered.txt
	@grep -h "hold buffers" $(CLOCK_STUDY)/census.txt
	@cat $(CLOCK_STUDY)/final.txt $(CLOCK_STUDY)/buffered.txt

# GATING STUDY
# The clock power of every clock gate with its copies on the workload at the
# typical corner, against the same registers on an ungated branch, and the
# clock network split by kind of cell (flow/gating_power.tcl,
# flow/gating_study.py). It reads the activity and parasitics of a run of
# sign-off's power check on the layout that GATING_CONFIG names, and with
# GATING_CLOCKS the folder of make clock-study on the same layout, whose
# arrivals and hold chain ends it gives by kind of gate.
GATING_CONFIG ?= signoff/$(DESIGN).toml
GATING_CLOCKS ?=
GATING_STUDY ?= $(BUILD)/gating_study
GATING_LABEL ?= $(notdir $(BUILD))
.PHONY: gating-study
gating-study:
	@mkdir -p $(GATING_STUDY)
	signoff run $(GATING_CONFIG) --only power --out $(GATING_STUDY)/power > $(GATING_STUDY)/power.log 2>&1 \
	  || { tail -5 $(GATING_STUDY)/power.log; exit 1; }
	GP_RUN=$(abspath $(GATING_STUDY)/power) GP_OUT=$(abspath $(GATING_STUDY)/cells.tsv) GP_LIBS="$(FLOW_LIBS_TYPICAL)" \
	  openroad -no_init -no_splash -threads 1 -exit flow/gating_power.tcl > $(GATING_STUDY)/cells.log 2>&1 \
	  || { tail -5 $(GATING_STUDY)/cells.log; exit 1; }
	python3 flow/gating_study.py $(GATING_STUDY)/cells.tsv $(GATING_STUDY)/power/activity/activity.tcl \
	  --power $(GATING_STUDY)/power/report.json --tsv $(GATING_STUDY)/gates.tsv --label $(GATING_LABEL) \
	  $(if $(GATING_CLOCKS),--nodes $(GATING_CLOCKS)/final_slow_func.nodes.tsv --hold-ends $(GATING_CLOCKS)/hold_ends.tsv) \
	  > $(GATING_STUDY)/study.txt || { cat $(GATING_STUDY)/study.txt; exit 1; }
	@cat $(GATING_STUDY)/study.txt

# CLOCK REVIEW
# The review of the clock tree of release 2.0 (design review R4-1 to R4-10):
# clock gates and copies, the scan chains, and timing at each corner in both
# modes on the final layout's extracted wires, one corner to a session
# (tests/review). It reads the network table of make clock-study.
REVIEW ?= build/review
.PHONY: clock-review
clock-review: THREADS = 2
clock-review:
	@mkdir -p $(REVIEW)
	@for database in 4_1_tree $(notdir $(FINAL)); do \
	  REVIEW_DB=$(BUILD)/$$database REVIEW_OUT=$(REVIEW)/gates_$$database.tsv \
	    $(PNR_RUN) -log $(REVIEW)/gates_$$database.log tests/review/gates_netlist.tcl > /dev/null 2>&1 \
	    || { tail -5 $(REVIEW)/gates_$$database.log; exit 1; }; done
	REVIEW_DB=$(FINAL) REVIEW_CHAINS=$(BUILD)/scan_chains_tree.tsv $(PNR_RUN) -log $(REVIEW)/chains.log \
	  tests/review/chains.tcl > /dev/null 2>&1 || { tail -5 $(REVIEW)/chains.log; exit 1; }
	@for corner in slow typical fast; do for mode in func shift; do echo "$$corner $$mode"; done; done | xargs -P 6 -L 1 sh -c ' \
	  name=final_$$0_$$1; \
	  for script in timing port_registers paths; do \
	    REVIEW_DB=$(FINAL) REVIEW_SPEF=$(FINAL).spef REVIEW_CORNER=$$0 REVIEW_MODE=$$1 REVIEW_OUT=$(REVIEW)/$$name \
	      $(PNR_RUN) -log $(REVIEW)/$${name}_$$script.log tests/review/$$script.tcl > /dev/null 2>&1 \
	      || { tail -5 $(REVIEW)/$${name}_$$script.log; exit 1; }; done; \
	  if [ $$1 = shift ]; then REVIEW_DB=$(FINAL) REVIEW_SPEF=$(FINAL).spef REVIEW_CORNER=$$0 REVIEW_MODE=shift \
	    $(PNR_RUN) -log $(REVIEW)/scan_enable_$$0.log tests/review/scan_enable.tcl > /dev/null 2>&1 \
	    || { tail -5 $(REVIEW)/scan_enable_$$0.log; exit 1; }; fi'
	grep -h "^review" $(REVIEW)/*.log | sort > $(REVIEW)/summary.txt
	cd $(REVIEW) && { python3 $(CURDIR)/tests/review/compare_gates.py gates_4_1_tree.tsv; \
	  python3 $(CURDIR)/tests/review/compare_gates.py gates_$(notdir $(FINAL)).tsv; \
	  REVIEW_CHAINS=$(CURDIR)/$(BUILD)/scan_chains_tree.tsv python3 $(CURDIR)/tests/review/scan_pairs.py final_fast_shift \
	    $(CURDIR)/$(CLOCK_STUDY)/final_fast_func.nodes.tsv; \
	  python3 $(CURDIR)/tests/review/sram_table.py final_fast_func final_slow_func; \
	  python3 $(CURDIR)/tests/review/port_offsets.py final_fast_func final_typical_func final_slow_func; \
	  python3 $(CURDIR)/tests/review/slews.py final_fast_func final_typical_func final_slow_func; \
	  REVIEW_NODES=$(CURDIR)/$(CLOCK_STUDY)/final_fast_func.nodes.tsv python3 $(CURDIR)/tests/review/clock_means.py \
	    final_slow_func final_typical_func final_fast_func; } > tables.txt
	@cat $(REVIEW)/summary.txt $(REVIEW)/tables.txt

# GATING REVIEW
# The review of the unit clock gates of release 2.1 (design review R5): the
# array and the output row against the network and the reference model, with
# empty slots, core resets, shift and load bus accesses, at HIDDEN 4, 6 and 8,
# and the copies in tests/cases/gating_*, each of which must fail. Then the
# register loads of both gatings at lower shares of valid pairs.
GATING_REVIEW ?= build/review_gating
.PHONY: gating-review
gating-review:
	bash tests/review/gating/run_gating.sh $(GATING_REVIEW)
	python3 tests/review/gating/activity.py

# Worst setup slack of each unit's registers on the final layout, which bounds
# what a later change in that unit may add
.PHONY: unit-slack
unit-slack: $(BUILD)/6_1_eco.odb
	$(PNR_RUN) -log $(LOGS)/unit_slack.log flow/report_unit_slack.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/unit_slack.log; exit 1; }
	@grep -h "^flow: unit" $(LOGS)/unit_slack.log

# CI FLOW
# Synthesis through global placement, then the checks of that layout and the
# proof of its netlist against the RTL.
CHECK_STAGE ?= 3_1_gpl
check-flow: $(BUILD)/$(CHECK_STAGE).odb
	@mkdir -p $(LOGS)
	CHECK_STAGE=$(CHECK_STAGE) $(PNR_RUN) -log $(LOGS)/check_$(CHECK_STAGE).log flow/check_flow.tcl > /dev/null 2>&1; \
	status=$$?; grep -h "^flow:" $(LOGS)/check_$(CHECK_STAGE).log; \
	if grep -E "$(PNR_UNMATCHED_SDC)" $(LOGS)/check_$(CHECK_STAGE).log; then \
	  echo "flow: FAIL constraints that match nothing (above)"; status=1; fi; \
	exit $$status

ci-flow: check-flow check-floorplan equiv

# The same check on a damaged copy of the globally placed design, which must fail
FLOW_BAD := build/flow_bad$(LEVEL_SUFFIX)
.PHONY: check-flow-bad
check-flow-bad: $(BUILD)/3_1_gpl.odb
	@mkdir -p $(FLOW_BAD)/reports
	cp $(BUILD)/2_floorplan.zones.tsv $(FLOW_BAD)/
	GOOD_DB=$(BUILD)/3_1_gpl.odb BAD_DB=$(FLOW_BAD)/3_1_gpl.odb $(PNR_RUN) -log $(FLOW_BAD)/damage.log \
	  tests/cases/flow_bad/damage.tcl > /dev/null 2>&1 || { tail -20 $(FLOW_BAD)/damage.log; exit 1; }
	@grep -h "^damage:" $(FLOW_BAD)/damage.log
	-BUILD=$(FLOW_BAD) FLOW_SDC=tests/cases/flow_bad/bad.sdc CHECK_STAGE=3_1_gpl $(PNR_RUN) -log $(FLOW_BAD)/check.log \
	  flow/check_flow.tcl > /dev/null 2>&1; echo "exit $$?" > $(FLOW_BAD)/status
	@if grep -E "$(PNR_UNMATCHED_SDC)" $(FLOW_BAD)/check.log > /dev/null; then echo "flow: FAIL constraints that match nothing" >> $(FLOW_BAD)/check.log; fi
	@grep -h "^flow:" $(FLOW_BAD)/check.log
	@grep -q "^exit [1-9]" $(FLOW_BAD)/status || { echo "check-flow-bad: the damaged copy passed"; exit 1; }
	@while read -r finding; do grep -qF "$$finding" $(FLOW_BAD)/check.log || { echo "missed: $$finding"; exit 1; }; done \
	  < tests/cases/flow_bad/expected.txt

# FLOORPLAN AND SCAN TARGETS
# The floorplan as built and the placed design against the settings, and the
# same check seen to fail on a damaged copy.
check-floorplan: $(BUILD)/3_2_place.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/2_floorplan.def $(PNR_RUN) flow/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(BUILD)/3_2_place.def $(PNR_RUN) flow/check_floorplan.tcl

check-floorplan-bad: $(BUILD)/3_2_place.odb
	CHECK_DEF=$(BUILD)/3_2_place.def BAD_DEF=$(BUILD)/check_bad.def $(PNR_RUN) tests/cases/floorplan_bad/damage.tcl
	! CHECK_STAGE=placed CHECK_DEF=$(BUILD)/check_bad.def CHECK_ZONES=$(BUILD)/2_floorplan.zones.tsv \
	  CHECK_SETTINGS=tests/cases/floorplan_bad/settings.tcl $(PNR_RUN) flow/check_floorplan.tcl > $(BUILD)/check_bad.log
	@while read -r finding; do grep -qF "$$finding" $(BUILD)/check_bad.log || { echo "missed: $$finding"; exit 1; }; done \
	  < tests/cases/floorplan_bad/expected$(if $(filter tmc_top_h8,$(LEVEL)),_h8).txt
	@grep "check: FAIL" $(BUILD)/check_bad.log

# Scan shift through every chain of the placed netlist, and a broken chain that must fail
SCAN_NETLIST ?= $(BUILD)/3_2_place.v
SCAN_CHAINS  ?= $(BUILD)/scan_chains.tsv
scan-sim: $(BUILD)/3_2_place.odb
	SCAN_SIM="$(SCAN_SIM)" tclsh tests/scan/run_scan.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(BUILD)/scan

scan-sim-broken: $(BUILD)/3_2_place.odb
	! SCAN_SIM="$(SCAN_SIM)" tclsh tests/scan/run_scan.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(BUILD)/scan broken

# Early sign-off: constraints and taps of the placed design in every mode and corner
signoff-early: $(BUILD)/3_2_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_2_place.def --out build/signoff/early

# EQUIVALENCE
# The last netlist of the CI flow against the RTL, with scan held off and the
# scan outputs removed from both.
EQ_NETLIST   ?= $(BUILD)/3_1_gpl.v
EQ_SYNTH     ?= $(BUILD)
EQ_RTL_FILES ?= $(RTL_FILES)
EQ_WORK      ?= $(dir $(EQ_NETLIST))equiv
EQ_RENAME    ?=
EQ_HINTS     ?= $(EQ_SYNTH)/1_synth.stages
EQ_DROP      ?=
EQ_RESET     ?=
EQ_BUDGET    ?= 900
EQ_MERGE     ?=
EQ_CLONED_GATES ?=
equiv: $(BUILD)/3_1_gpl.odb
	EQ_WORK=$(EQ_WORK) EQ_NETLIST=$(EQ_NETLIST) EQ_STAGES="$(EQ_HINTS)" EQ_TOP=$(DESIGN) \
	EQ_PARAMETERS="HIDDEN=$(HIDDEN)" EQ_SOURCES="$(EQ_RTL_FILES)" EQ_LIBS="$(LVT_LIBS) $(SLVT_LIBS)" \
	EQ_MACRO_LIBS="$(MACRO_LIBS)" EQ_CLOCKS="core_clk hclk" EQ_REMOVE="scan_out" EQ_CONSTANTS="scan_en=0" EQ_RENAME=$(EQ_RENAME) \
	EQ_DROP='$(EQ_DROP)' EQ_MERGE='$(EQ_MERGE)' EQ_CLONED_GATES=$(EQ_CLONED_GATES) EQ_RESET="$(EQ_RESET)" EQ_BUDGET=$(EQ_BUDGET) \
	EQ_THREADS=$(THREADS) $(EQUIV_SCRIPT)

# The synthesized netlist that sign-off's equivalence check takes as its
# reference, against the RTL, with the hints of its own synthesis: with
# sign-off's check of the final netlist against it, this proves the final
# netlist equal to the RTL.
.PHONY: equiv-reference
equiv-reference: $(EQ_SYNTH)/1_synth.v
	$(MAKE) --no-print-directory EQ_NETLIST=$(EQ_SYNTH)/1_synth.v EQ_WORK=$(EQ_SYNTH)/equiv EQ_RENAME= \
	  EQ_HINTS=$(EQ_SYNTH)/1_synth.stages EQ_DROP= EQ_RESET= equiv

# The netlist copy of the equivalence check must refuse to leave out a spare
# flop whose output reaches logic (a damaged copy of the final netlist)
.PHONY: equiv-drop-bad
equiv-drop-bad:
	@mkdir -p $(OWN_CHECKS)/equiv_drop_bad
	python3 tests/cases/equiv_drop_bad/damage.py $(FINAL).v $(OWN_CHECKS)/equiv_drop_bad/final.v
	! $(MAKE) --no-print-directory EQ_NETLIST=$(OWN_CHECKS)/equiv_drop_bad/final.v EQ_WORK=$(OWN_CHECKS)/equiv_drop_bad/equiv \
	  equiv > $(OWN_CHECKS)/equiv_drop_bad/check.log 2>&1
	@grep "^equiv: FAIL .* reaches more than scan inputs" $(OWN_CHECKS)/equiv_drop_bad/check.log

# The netlist copy of the equivalence check must refuse to merge a clock gate
# copy whose enable is not that of its gate (a damaged copy of the final netlist)
.PHONY: equiv-merge-bad
equiv-merge-bad:
	@mkdir -p $(OWN_CHECKS)/equiv_merge_bad
	python3 tests/cases/equiv_merge_bad/damage.py $(FINAL).v $(OWN_CHECKS)/equiv_merge_bad/final.v
	! $(MAKE) --no-print-directory EQ_NETLIST=$(OWN_CHECKS)/equiv_merge_bad/final.v EQ_WORK=$(OWN_CHECKS)/equiv_merge_bad/equiv \
	  equiv > $(OWN_CHECKS)/equiv_merge_bad/check.log 2>&1
	@grep "^equiv: FAIL .* matches EQ_MERGE, but its ENA comes from" $(OWN_CHECKS)/equiv_merge_bad/check.log

# SIGN-OFF
# The project's own checks on the final layout. Every check runs, and the
# target fails if any of them failed. make signoff (RELEASE 2.0 below) runs
# them after sign-off itself. The equivalence check of the final netlist
# merges the clock gate copies of the tree into their gates in its copy of
# the netlist (EQ_MERGE), and names both resets.
SIGNOFF_FLAGS ?= --release
FINAL_CHECKS := equiv equiv-merge-bad check-floorplan check-floorplan-bad scan-sim scan-sim-broken xcheck xcheck-broken xcheck-leak \
                check-slvt check-slvt-bad check-gds-layers check-gds-layers-bad \
                check-abstract check-abstract-bad integration-trial integration-trial-bad check-spares check-spares-bad \
                check-feed check-feed-bad reset-reach reset-reach-bad
EQ_COPIES    := .*_icg_c[0-9]+
FINAL_LAYOUT := EQ_NETLIST=$(FINAL).v SCAN_NETLIST=$(FINAL).v SCAN_CHAINS=$(BUILD)/scan_chains_tree.tsv XCHECK_NETLIST=$(FINAL).v VT_LAYOUT=$(FINAL).def \
                GDS_LAYOUT=$(FINAL).gds EQ_MERGE='$(EQ_COPIES)' EQ_RESET="core_rst_n=0 hresetn=0" EQ_BUDGET=1800

signoff-checks:
	@status=0; \
	for check in $(FINAL_CHECKS); do \
	  $(MAKE) --no-print-directory $(FINAL_LAYOUT) $$check > $(LOGS)/own_$$check.log 2>&1 \
	    && echo "own check $$check: pass" || { echo "own check $$check: FAIL (see $(LOGS)/own_$$check.log)"; status=1; }; \
	done; \
	exit $$status

# More DRC windows: sign-off's DRC alone on further draws of windows (--seed),
# each in a folder of its own, then the count of distinct windows covered by
# these draws and by the full sign-off run's draw, where that run has been made.
DRC_SEEDS ?= 1 2 3 4 5 6
DRC_JOBS  ?= 3
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
DRC_CHANGED ?=
drc-seeds: $(FINAL).gds
	@status=0; \
	for seed in $(DRC_SEEDS); do \
	  signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed -j $(DRC_JOBS) --out build/signoff_drc$(LEVEL_SUFFIX)/seed$$seed \
	    > build/signoff_drc$(LEVEL_SUFFIX)_seed$$seed.log 2>&1 || status=1; \
	  grep -h "^SIGNOFF\|drc " build/signoff_drc$(LEVEL_SUFFIX)_seed$$seed.log | sed "s/^/seed $$seed: /"; \
	  grep -q "^PASS  drc" build/signoff_drc$(LEVEL_SUFFIX)_seed$$seed.log || status=1; \
	done; \
	$(PYTHON_EXE) flow/drc_windows.py --def $(FINAL).def $(if $(DRC_CHANGED),--changed $(DRC_CHANGED)) $(wildcard build/signoff/$(DESIGN)/drc) \
	  $(foreach seed,$(DRC_SEEDS),build/signoff_drc$(LEVEL_SUFFIX)/seed$(seed)/drc) || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)

tool-versions:
	@$(TOOL_VERSIONS)

# OWN CHECKS
# Four-state reset check, SLVT share and GDS layers, each with a bad input that must fail
include tools/xcheck.mk
OWN_CHECKS := build/own_checks$(LEVEL_SUFFIX)
PYTHON_EXE ?= python3
.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-broken xcheck-leak check-slvt check-slvt-bad check-gds-layers check-gds-layers-bad \
        hidden-runs model-check bench bench-four-state ci

# The level's design file and HIDDEN choose the top of the RTL runs
XCHECK_ENV = XCHECK_SIM="$(XCHECK_SIM)" XCHECK_DESIGN=$(DESIGN_FILE) XCHECK_HIDDEN=$(HIDDEN)
XCHECK_NETLIST ?= $(BUILD)/3_2_place.v
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(XCHECK_ENV) tclsh tests/xcheck/run_xcheck.tcl $(OWN_CHECKS)/xcheck rtl

xcheck-netlist: $(BUILD)/3_2_place.odb
	$(XCHECK_ENV) tclsh tests/xcheck/run_xcheck.tcl $(OWN_CHECKS)/xcheck netlist $(XCHECK_NETLIST)

xcheck-broken:
	@mkdir -p $(OWN_CHECKS)
	! $(XCHECK_ENV) tclsh tests/xcheck/run_xcheck.tcl $(OWN_CHECKS)/xcheck broken \
	  tests/cases/xcheck_unreset/tmc_cand_out.patch > $(OWN_CHECKS)/xcheck_broken.log
	@while read -r finding; do grep -qF "$$finding" $(OWN_CHECKS)/xcheck_broken.log || { echo "missed: $$finding"; exit 1; }; done \
	  < tests/cases/xcheck_unreset/expected.txt
	@cat $(OWN_CHECKS)/xcheck_broken.log

xcheck-leak:
	@mkdir -p $(OWN_CHECKS)
	! $(XCHECK_ENV) tclsh tests/xcheck/run_xcheck.tcl $(OWN_CHECKS)/xcheck_leak broken \
	  tests/cases/xcheck_empty_slot/tmc_winner.patch > $(OWN_CHECKS)/xcheck_leak.log
	@while read -r finding; do grep -qF "$$finding" $(OWN_CHECKS)/xcheck_leak.log || { echo "missed: $$finding"; exit 1; }; done \
	  < tests/cases/xcheck_empty_slot/expected.txt
	@cat $(OWN_CHECKS)/xcheck_leak.log

VT_LAYOUT ?= $(BUILD)/3_2_place.def
check-slvt: $(BUILD)/3_2_place.odb
	@mkdir -p $(OWN_CHECKS)
	VT_LAYOUT=$(VT_LAYOUT) $(PNR_RUN) -log $(OWN_CHECKS)/check_slvt.log flow/check_slvt.tcl > /dev/null 2>&1; \
	status=$$?; grep -h "^vt:" $(OWN_CHECKS)/check_slvt.log || tail -5 $(OWN_CHECKS)/check_slvt.log; exit $$status

check-slvt-bad: $(BUILD)/3_2_place.odb
	@mkdir -p $(OWN_CHECKS)
	VT_LAYOUT=$(BUILD)/3_2_place.def BAD_DEF=$(OWN_CHECKS)/slvt_bad.def $(PNR_RUN) -log $(OWN_CHECKS)/slvt_bad.log \
	  tests/cases/slvt_bad/swap_to_slvt.tcl > /dev/null 2>&1 || { tail -20 $(OWN_CHECKS)/slvt_bad.log; exit 1; }
	@grep -h "^damage:" $(OWN_CHECKS)/slvt_bad.log
	! VT_LAYOUT=$(OWN_CHECKS)/slvt_bad.def $(PNR_RUN) -log $(OWN_CHECKS)/check_slvt_bad.log flow/check_slvt.tcl > /dev/null 2>&1
	@grep -h "^vt:" $(OWN_CHECKS)/check_slvt_bad.log
	@grep -q "^vt: FAIL SLVT share" $(OWN_CHECKS)/check_slvt_bad.log

check-gds-layers: $(GDS_LAYOUT)
	$(PYTHON_EXE) flow/check_gds_layers.py $(GDS_LAYOUT)

check-gds-layers-bad:
	$(PYTHON_EXE) tests/cases/gds_layers/make_gds.py $(OWN_CHECKS)/gds_layers
	$(PYTHON_EXE) flow/check_gds_layers.py $(OWN_CHECKS)/gds_layers/clean.gds
	! $(PYTHON_EXE) flow/check_gds_layers.py $(OWN_CHECKS)/gds_layers/above_m7.gds > $(OWN_CHECKS)/gds_layers/above_m7.log
	@cat $(OWN_CHECKS)/gds_layers/above_m7.log
	@while read -r finding; do grep -qF "$$finding" $(OWN_CHECKS)/gds_layers/above_m7.log || { echo "missed: $$finding"; exit 1; }; done \
	  < tests/cases/gds_layers/expected.txt

# Spare cells of the final layout, and a damaged copy that must fail
SPARES_LAYOUT ?= $(FINAL).def
SPARES_USED ?=
SPARES_CHECK = $(PYTHON_EXE) flow/check_spares.py --placed $(BUILD)/3_2_place.def --zones $(BUILD)/2_floorplan.zones.tsv \
               --settings flow/settings.tcl --lef $(CELL_LEFS)
.PHONY: check-spares check-spares-bad

check-spares: $(FINAL).odb
	$(SPARES_CHECK) --def $(SPARES_LAYOUT) $(SPARES_USED)

check-spares-bad: $(FINAL).odb
	@mkdir -p $(OWN_CHECKS)
	$(PYTHON_EXE) tests/cases/spares_bad/damage.py $(SPARES_LAYOUT) $(OWN_CHECKS)/spares_bad.def
	! $(SPARES_CHECK) --def $(OWN_CHECKS)/spares_bad.def > $(OWN_CHECKS)/spares_bad.log
	@grep "^spares: FAIL" $(OWN_CHECKS)/spares_bad.log
	@while read -r finding; do grep -qF "$$finding" $(OWN_CHECKS)/spares_bad.log || { echo "missed: $$finding"; exit 1; }; done \
	  < tests/cases/spares_bad/expected.txt

# Registers that sign-off's equivalence check left undecided, each proved on
# every value of its cone's leaves against the synthesized netlist, and a
# damaged copy of the final netlist that must fail
OPEN_POINTS ?= build/signoff/$(DESIGN)/equiv/points.txt
OPEN_POINTS_CHECK = python3 flow/check_open_points.py --points $(OPEN_POINTS) --libs $(LVT_LIBS) $(SLVT_LIBS) \
                    $(if $(EQ_RENAME),--rename $(EQ_RENAME))
.PHONY: check-open-points check-open-points-bad
check-open-points:
	$(OPEN_POINTS_CHECK) $(FINAL).v $(EQ_SYNTH)/1_synth.v

check-open-points-bad:
	@mkdir -p $(OWN_CHECKS)/open_points_bad
	@test -s $(OPEN_POINTS) || { echo "check-open-points-bad: no undecided register in $(OPEN_POINTS)"; exit 1; }
	echo $(LVT_LIBS) $(SLVT_LIBS) > $(OWN_CHECKS)/open_points_bad/libraries.txt
	python3 tests/cases/open_points_bad/damage.py $(FINAL).v $(OWN_CHECKS)/open_points_bad/libraries.txt $(OPEN_POINTS) \
	  $(OWN_CHECKS)/open_points_bad/final.v
	! $(OPEN_POINTS_CHECK) $(OWN_CHECKS)/open_points_bad/final.v $(EQ_SYNTH)/1_synth.v > $(OWN_CHECKS)/open_points_bad/check.log
	@grep -m3 "FAIL" $(OWN_CHECKS)/open_points_bad/check.log
	@grep -q "points: FAIL .* differs" $(OWN_CHECKS)/open_points_bad/check.log

# SPARE CELL ECO TRIAL
# A functionally neutral metal-only change on a copy of the final layout: two
# spare inverters inserted ahead of one load of a register output, routed in
# metal alone and timed at the slow and fast corners against the release,
# each corner in a session of its own. The spare census with the two spares in
# use, and sign-off's frozen, equivalence and routing checks must pass on it,
# and the frozen check must fail on a copy with one spare moved by a site.
ECO_TRIAL        := $(BUILD)/eco_trial
ECO_TRIAL_CONFIG := tests/eco_trial/$(DESIGN)_spare_trial.toml
.PHONY: spare-eco-trial
spare-eco-trial: THREADS = 4
spare-eco-trial: $(BUILD)/6_1_eco.odb
	@mkdir -p $(ECO_TRIAL)
	TRIAL_OUT=$(ECO_TRIAL) $(PNR_RUN) -log $(ECO_TRIAL)/trial.log tests/eco_trial/spare_eco_trial.tcl > /dev/null 2>&1 \
	  || { grep -h "^flow:" $(ECO_TRIAL)/trial.log; tail -20 $(ECO_TRIAL)/trial.log; exit 1; }
	@grep -h "^flow:" $(ECO_TRIAL)/trial.log
	python3 flow/stream_gds.py $(ECO_TRIAL)/trial.def $(ECO_TRIAL)/trial.gds.part --tech $(GDS_TECH) --lef $(TECH_LEF) \
	  $(CELL_LEFS) --cells $(GDS_CELLS) --abstract $(MACRO_LEFS) > $(ECO_TRIAL)/gds.log 2>&1 || { tail -5 $(ECO_TRIAL)/gds.log; exit 1; }
	python3 flow/check_gds_layers.py $(ECO_TRIAL)/trial.gds.part >> $(ECO_TRIAL)/gds.log 2>&1 || { tail -5 $(ECO_TRIAL)/gds.log; exit 1; }
	mv $(ECO_TRIAL)/trial.gds.part $(ECO_TRIAL)/trial.gds
	@grep -h "^gds: pass" $(ECO_TRIAL)/gds.log
	@for layout in release trial; do for corner in slow fast; do \
	  database=$(ECO_TRIAL)/trial.odb; if [ $$layout = release ]; then database=$(BUILD)/6_1_eco.odb; fi; \
	  log=$(ECO_TRIAL)/timing_$${layout}_$$corner.log; \
	  TRIAL_OUT=$(ECO_TRIAL) TRIAL_LABEL=$$layout TRIAL_CORNER=$$corner TRIAL_DB=$$database \
	    $(PNR_RUN) -log $$log tests/eco_trial/spare_eco_timing.tcl > /dev/null 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -h "^flow:" $$log; \
	done; done
	$(PYTHON_EXE) tests/eco_trial/compare_routes.py $(BUILD)/6_1_eco.def $(ECO_TRIAL)/trial.def
	$(SPARES_CHECK) --def $(ECO_TRIAL)/trial.def --used $(ECO_TRIAL)/used_spares.txt > $(ECO_TRIAL)/spares.log \
	  || { grep "FAIL" $(ECO_TRIAL)/spares.log; exit 1; }
	@grep -h "in use\|block  \|^spares: pass" $(ECO_TRIAL)/spares.log
	signoff run $(ECO_TRIAL_CONFIG) --only frozen,equiv,routing -v --out build/signoff/$(DESIGN)_eco_trial \
	  > $(ECO_TRIAL)/signoff.log; status=$$?; cat $(ECO_TRIAL)/signoff.log; \
	  for check in frozen equiv routing; do grep -q "^PASS  $$check " $(ECO_TRIAL)/signoff.log || status=1; done; exit $$status
	$(PYTHON_EXE) tests/cases/eco_trial_moved_spare/damage.py $(ECO_TRIAL)/trial.def $(ECO_TRIAL)/used_spares.txt \
	  $(ECO_TRIAL)/trial_moved.def $(ECO_TRIAL)/trial_moved_expected.txt
	! signoff run $(ECO_TRIAL_CONFIG) -D layout=trial_moved --only frozen -v --out build/signoff/$(DESIGN)_eco_trial_moved \
	  > $(ECO_TRIAL)/signoff_moved.log
	@cat $(ECO_TRIAL)/signoff_moved.log
	@while read -r finding; do grep -qF "$$finding" $(ECO_TRIAL)/signoff_moved.log || { echo "missed: $$finding"; exit 1; }; done \
	  < $(ECO_TRIAL)/trial_moved_expected.txt

# Reference model self-test and the generated cases against their generator. The derivative
# checks its own cases, its edge case and its testbench, all generated at HIDDEN 8.
CASES_H8 := workload random errors large runctl ties mask
model-check:
	python3 model/tmc_model.py --self-test
ifeq ($(LEVEL),tmc_top_h8)
	@status=0; \
	python3 model/gen_cases.py --check --hidden 8 --cover-residuals --out tests/cases_h8 $(CASES_H8) || status=1; \
	python3 tests/gen_edges.py --check --hidden 8 --out tests/cases_h8 --name edges || status=1; \
	python3 tests/h8/gen_bench.py --check || status=1; \
	exit $$status
else
	python3 model/gen_cases.py --check
endif

# The derivative's testbench from the locked one, and its cases from the model at HIDDEN 8
.PHONY: bench-h8-files
bench-h8-files:
	python3 tests/h8/gen_bench.py
	python3 tests/gen_edges.py --hidden 8 --out tests/cases_h8 --name edges
	python3 model/gen_cases.py --hidden 8 --cover-residuals --out tests/cases_h8 $(CASES_H8)

# The testbench's runs in the simulator that sign-off uses, and the network at HIDDEN 4 and 8 (design review DR-03).
# The derivative runs its own testbench on its own cases.
BENCH_LEVEL = $(if $(LEVEL_SUFFIX),BENCH_FILES=tests/h8/bench_h8.f BENCH_TOP=tmc_tb_h8 BENCH_FOLDER=build/bench_h8/$(1))
bench:
	$(call BENCH_LEVEL,verilator) bash tests/run_bench.sh verilator

hidden-runs:
	bash tests/run_hidden.sh

# The same runs in the four-state simulator
bench-four-state:
	$(call BENCH_LEVEL,simulator) bash tests/run_bench.sh simulator

# Core reset falling between clock edges: the hclk logic and the SRAM pins follow it only at their own edges
.PHONY: reset-edges reset-edges-bad
reset-edges:
	bash tests/reset_edges/run.sh verilator
	bash tests/reset_edges/run.sh simulator
	RESET_EDGES_TOP=tmc_top_h8 bash tests/reset_edges/run.sh verilator
	RESET_EDGES_TOP=tmc_top_h8 bash tests/reset_edges/run.sh simulator

# The same bench on the RTL before the repair, and on a copy whose hclk copy of the
# core reset has lost the first stage of its synchronizer, which must fail with their findings
reset-edges-bad:
	@mkdir -p build/reset_edges
	@for sim in verilator simulator; do \
	  log=build/reset_edges/bad.$$sim.log; \
	  if bash tests/reset_edges/run.sh $$sim tests/reset_edges/old_reset.patch > $$log 2>&1; then \
	    echo "$$sim: the bench passed on the RTL before the repair"; exit 1; fi; \
	  while read -r finding; do grep -qF "$$finding" build/reset_edges/$$sim/tmc_top_old_reset/run.sweep.log || \
	    { echo "$$sim missed: $$finding"; exit 1; }; done < tests/reset_edges/expected.txt; \
	  echo "$$sim: $$(tail -n 1 $$log)"; \
	done
	@log=build/reset_edges/one_stage.log; \
	if bash tests/reset_edges/run.sh verilator tests/cases/reset_copy_one_stage/tmc_reset_sync.patch > $$log 2>&1; then \
	  echo "reset_copy_one_stage: the bench passed"; exit 1; fi; \
	grep -qF "$$(cat tests/cases/reset_copy_one_stage/expected.txt)" build/reset_edges/verilator/tmc_top_tmc_reset_sync/run.sweep.log || \
	  { echo "reset_copy_one_stage missed its finding"; exit 1; }; \
	echo "reset_copy_one_stage: $$(tail -n 1 $$log)"

# Wait states of the first core access after a core reset that met a pending one, swept over the
# kinds of cut and next access, reset lengths, offsets and clock phases (interface specification,
# section AHB-Lite timing); fails above the figure that the specification gives
RESET_WAITS_MAX_EXCESS ?= 4
.PHONY: reset-waits
reset-waits:
	RESET_WAITS_MAX_EXCESS=$(RESET_WAITS_MAX_EXCESS) bash tests/reset_waits/run_reset_waits.sh simulator full

# Unit testbench of the configuration bridge (design review DR-04 and R2-1), in both simulators
.PHONY: bridge-unit bridge-unit-broken
bridge-unit:
	bash tests/run_bridge_unit.sh verilator
	bash tests/run_bridge_unit.sh simulator

# The unit bench on copies of the bridge with one mechanism removed, each of which must fail
BRIDGE_BROKEN := bridge_dr04 bridge_r21 bridge_error_flag bridge_take_inverted
bridge-unit-broken:
	@mkdir -p build/bridge_unit
	@for case in $(BRIDGE_BROKEN); do \
	  log=build/bridge_unit/$$case.log; \
	  if bash tests/run_bridge_unit.sh verilator tests/cases/$$case/tmc_cfg_bridge.patch > $$log 2>&1; then \
	    echo "$$case: the bench passed"; exit 1; fi; \
	  while read -r finding; do grep -qF "$$finding" $$log || { echo "$$case missed: $$finding"; exit 1; }; done \
	    < tests/cases/$$case/expected.txt; \
	  echo "$$case: $$(tail -n 1 $$log)"; grep -m1 '^seed' $$log; \
	done

# The station_mask run in the four-state simulator on copies of the RTL with one piece of the station mask
# broken, each of which must fail with its expected findings
MASK_MUTANTS := mask_valid_gating mask_sof_error mask_write_on_run mask_write_in_flight mask_address mask_read_bits \
                mask_no_reset mask_refused_okay mask_version mask_no_hit mask_station_order mask_sram_write mask_read_writes \
                mask_start_gating
MASK_MUTANT_BUILD := build/mask_mutants
.PHONY: mask-mutants
mask-mutants:
	@mkdir -p $(MASK_MUTANT_BUILD)
	@failed=""; \
	for case in $(MASK_MUTANTS); do \
	  folder=$(MASK_MUTANT_BUILD)/$$case; \
	  rm -rf $$folder; mkdir -p $$folder/copy; cp -r rtl $$folder/copy/; \
	  for patch in tests/cases/$$case/*.patch; do \
	    patch -p1 --batch --forward --silent -d $$folder/copy -i $(CURDIR)/$$patch || { echo "$$case: $$patch does not apply"; exit 1; }; \
	  done; \
	  sed "s#^rtl/#$$folder/copy/rtl/#" tests/bench.f > $$folder/files.f; \
	  if BENCH_FILES=$$folder/files.f BENCH_FOLDER=$$folder bash tests/run_bench.sh simulator station_mask > $$folder/summary.log 2>&1; then \
	    echo "$$case: the bench passed"; failed="$$failed $$case"; continue; fi; \
	  missed=0; \
	  while read -r finding; do grep -qF "$$finding" $$folder/run.station_mask.log || { echo "$$case missed: $$finding"; missed=1; }; done \
	    < tests/cases/$$case/expected.txt; \
	  if [ $$missed -ne 0 ]; then failed="$$failed $$case"; continue; fi; \
	  echo "$$case: $$(grep -m1 '^ERROR' $$folder/run.station_mask.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutants not killed as expected:$$failed"; exit 1; fi; \
	echo "$(words $(MASK_MUTANTS)) of $(words $(MASK_MUTANTS)) mutants killed"

# Proofs that a bridge with one of two changes equals the RTL bridge at every port. The
# equivalence checker takes every input as free. The model checker holds the inputs to the
# protocol of the AHB slave and of the load bus units, and its last task must find the
# difference that the unit bench shows.
.PHONY: bridge-mutant-equiv bridge-mutant-proof
bridge-mutant-equiv:
	@mkdir -p build/bridge_unit
	BRIDGE_EQUIV_WORK=build/bridge_unit/equiv BRIDGE_EQUIV_LIBS="$(LVT_LIBS) $(SLVT_LIBS)" \
	BRIDGE_EQUIV_DONT_USE="$(DONT_USE)" bash $(BRIDGE_EQUIV_SCRIPT) tests/cases/bridge_capture/tmc_cfg_bridge.patch

bridge-mutant-proof:
	bash tests/formal/run_bridge_proof.sh capture tests/cases/bridge_capture/tmc_cfg_bridge.patch
	bash tests/formal/run_bridge_proof.sh take tests/cases/bridge_take_inverted/tmc_cfg_bridge.patch
	bash tests/formal/run_bridge_proof.sh take_slow tests/cases/bridge_take_inverted/tmc_cfg_bridge.patch differ

# REACH OF THE CORE RESET
# Where the asynchronous fall of core_rst_n reaches in the synthesized netlist
# (specification, section Clocks, resets and modes). The RTL before the core
# reset repair, kept as a patch, must fail on its SRAM enables and hclk flops.
RESET_REACH = $(PYTHON_EXE) flow/reset_reach.py
RESET_REACH_BAD := build/reset_reach_bad$(LEVEL_SUFFIX)
.PHONY: reset-reach reset-reach-bad
reset-reach: $(BUILD)/1_synth.v
	$(RESET_REACH) $(BUILD)/1_synth.v $(FLOW_LIBS)

reset-reach-bad:
	@rm -rf $(RESET_REACH_BAD)/copy; mkdir -p $(RESET_REACH_BAD)/copy; cp -r rtl $(RESET_REACH_BAD)/copy/
	patch -p1 --batch --forward --silent -d $(RESET_REACH_BAD)/copy -i $(CURDIR)/tests/reset_reach/old_reset.patch
	$(MAKE) --no-print-directory BUILD=$(RESET_REACH_BAD)/$(DESIGN) RTL_FILES="$(addprefix $(RESET_REACH_BAD)/copy/,$(RTL_FILES))" synth
	! $(RESET_REACH) $(RESET_REACH_BAD)/$(DESIGN)/1_synth.v $(FLOW_LIBS) > $(RESET_REACH_BAD)/check.log
	@grep "^reset reach: FAIL macro_pin .*hclk_data" $(RESET_REACH_BAD)/check.log

# Proofs that the surviving mutants of the stub banks, the winner banks and the reset
# bypass change no port, each beside a broken copy whose proof must fail
SURVIVOR_EQUIV := MUT_TOP=tmc_reset_sync MUT_SOURCES=rtl/tmc_reset_sync.sv MUT_LIBS="$(LVT_LIBS)" MUT_CLOCKS=clk MUT_BUDGET=300
.PHONY: survivor-proofs
survivor-proofs:
	bash tests/formal/prove_survivors.sh 3
	$(SURVIVOR_EQUIV) MUT_WORK=build/formal/equiv_bypass_low MUT_EXPECT=equal \
	  MUT_PATCH=tests/cases/reset_bypass_inverter_low/tmc_reset_sync.patch bash $(MUTANT_EQUIV_SCRIPT)
	$(SURVIVOR_EQUIV) MUT_WORK=build/formal/equiv_bypass_high MUT_EXPECT=different \
	  MUT_PATCH=tests/cases/reset_bypass_inverter_high/tmc_reset_sync.patch bash $(MUTANT_EQUIV_SCRIPT)

# RELEASE 1.2: STATION_MASK IN METAL ONLY
# Release 1.2 is signed off at its own commit. Here its final layout is
# rebuilt as the start of release 2.0's [frozen] table (make eco-metal).
# The base layers are those of release 1.1, rebuilt here by the flow above
# from the RTL of release 1.1, whose changed files are kept in eco/rtl_1_1.
# The patch is then applied on the spare cells of that routed layout. Its
# nets are routed on M2 to M4 in a scratch session that holds every other
# wire, and spliced into the layout, which is checked whole. Synthesis of
# the RTL of release 1.2, following the choices of the synthesis of release
# 1.1 where the text is the same, gives the netlist that the layout is
# proved against (build/tmc_top_like).
# The files that releases 2.1 and 3.1 changed (the clock gating of the array
# and the output row, the core reset's synchronizers, the SRAM wrappers, the
# slave, the bridge and the top) are kept as release 1.2 had them in
# eco/rtl_1_2, and designs/tmc_top_1_2.json lists the RTL of release 1.2 for
# synthesis, the proof and sign-off alike.
BASE_BUILD  := build/$(DESIGN)_1_1
BASE_RTL    := tmc_ahb_slave.sv tmc_cfg_bridge.sv tmc_event_ctrl.sv tmc_stub_ingest.sv tmc_top.sv
RTL_1_2_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tmc_top_1_2.json"))["files"]))')
BASE_FILES  := $(foreach file,$(RTL_1_2_FILES),$(if $(filter $(notdir $(file)),$(BASE_RTL)),eco/rtl_1_1/$(notdir $(file)),$(file)))
BASE_MAKE    = $(MAKE) --no-print-directory BUILD=$(BASE_BUILD) RTL_FILES="$(BASE_FILES)" FINAL=$(BASE_BUILD)/6_1_eco PIN_TABLE= \
               FLOW_RELEASE=1.1 CTS_MAX_SLEW=45
ECO_BUILD   := build/$(DESIGN)_eco
LIKE_BUILD  := build/$(DESIGN)_like
LIKE_FIRST  := build/$(DESIGN)_like_first
ECO_STAGE   := 7_1_metal
ECO_PATCHES := eco/station_mask.tcl
ECO_FINAL   := $(ECO_BUILD)/$(ECO_STAGE)
ECO_STAMPS  := $(ECO_BUILD)/stamps
# Unused spare flops, which the release's own equivalence check leaves out of
# its copy of the final netlist (tools/equiv.sh checks that each is unread)
EQ_SPARE_FLOPS := spare_g\d+_SDFHx1(_hclk)?_\d+
ECO_ENV      = ECO_BASE=$(BASE_BUILD)/6_1_eco ECO_STAGE=$(ECO_STAGE) ECO_BUILD=$(ECO_BUILD) ECO_PATCHES="$(ECO_PATCHES)" \
               BUILD=$(BASE_BUILD)
RELEASE      = $(BASE_MAKE) FINAL=$(ECO_FINAL) SPARES_USED="--used $(ECO_FINAL)_spares_used.txt" \
               EQ_SYNTH=$(LIKE_BUILD) EQ_RTL_FILES="$(RTL_1_2_FILES)" EQ_RENAME=eco/station_mask_registers.tsv \
               EQ_HINTS="$(BASE_BUILD)/1_synth.stages $(LIKE_BUILD)/1_synth.stages" EQ_DROP='$(EQ_SPARE_FLOPS)' \
               EQ_RESET="core_rst_n=0 hresetn=0" EQ_BUDGET=1800
FINAL_LAYOUT_RELEASE = EQ_NETLIST=$(ECO_FINAL).v SCAN_NETLIST=$(ECO_FINAL).v SCAN_CHAINS=$(BASE_BUILD)/scan_chains_tree.tsv \
               XCHECK_NETLIST=$(ECO_FINAL).v VT_LAYOUT=$(ECO_FINAL).def GDS_LAYOUT=$(ECO_FINAL).gds
.PHONY: base eco-metal release-handoff signoff-checks

base:
	$(BASE_MAKE) eco gds

ifneq ($(BUILD),$(BASE_BUILD))
$(BASE_BUILD)/6_1_eco.odb $(BASE_BUILD)/6_1_eco.def: base
endif

ECO_INPUTS := $(BASE_BUILD)/6_1_eco.def $(ECO_PATCHES) flow/eco_patch.tcl flow/eco_route.tcl flow/eco_splice.py \
              flow/eco_layout.tcl flow/check_upper_layers.py $(PNR_ECO_HOOK) $(FLOW_COMMON) $(PLATFORM)/rcx_patterns.rules
$(ECO_STAMPS)/eco_metal.sum: FORCE base | platform
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: eco_metal inputs changed"; fi

$(ECO_FINAL).odb: $(ECO_STAMPS)/eco_metal.sum
	@mkdir -p $(ECO_BUILD)/logs
	$(ECO_ENV) $(PNR_RUN) -log $(ECO_BUILD)/logs/7_1_patch.log flow/eco_patch.tcl > /dev/null 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/7_1_patch.log; exit 1; }
	@grep -h "^flow:" $(ECO_BUILD)/logs/7_1_patch.log
	$(ECO_ENV) $(PNR_RUN) -log $(ECO_BUILD)/logs/7_1_route.log flow/eco_route.tcl > /dev/null 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/7_1_route.log; exit 1; }
	@grep -h "^flow:" $(ECO_BUILD)/logs/7_1_route.log
	python3 flow/eco_splice.py $(ECO_FINAL)_patched.def $(ECO_FINAL)_routes.def $(ECO_FINAL)_route.tsv $(ECO_FINAL)_spliced.def
	$(ECO_ENV) $(PNR_RUN) -log $(ECO_BUILD)/logs/7_1_layout.log flow/eco_layout.tcl > /dev/null 2>&1 \
	  || { grep -h "^flow:" $(ECO_BUILD)/logs/7_1_layout.log; tail -20 $(ECO_BUILD)/logs/7_1_layout.log; exit 1; }
	@grep -h "^flow:" $(ECO_BUILD)/logs/7_1_layout.log
	python3 flow/check_upper_layers.py $(BASE_BUILD)/6_1_eco.def $(ECO_FINAL).def
	$(PYTHON_EXE) tests/eco_trial/compare_routes.py $(BASE_BUILD)/6_1_eco.def $(ECO_FINAL).def > $(ECO_BUILD)/logs/7_1_routes.log
	@grep -v "nets with changed wiring\|in the release" $(ECO_BUILD)/logs/7_1_routes.log

eco-metal: $(ECO_FINAL).odb

# The RTL of release 1.2, synthesized like release 1.1. A first run follows
# the choices of release 1.1 where an operator's key is the same; the
# operators whose keys the change of text renewed then take the build of
# release 1.1 at the same place of the list, and a second run follows that
# list in full, so that the unchanged logic is built as in the layout.
.PHONY: like-synth like-choices-bad
like-synth: base
	$(MAKE) --no-print-directory BUILD=$(LIKE_FIRST) RTL_FILES="$(RTL_1_2_FILES)" SYNTH_LIKE=$(BASE_BUILD)/1_synth.choices synth
	@mkdir -p $(LIKE_BUILD)
	$(LIKE_CHOICES) $(BASE_BUILD)/1_synth.choices $(LIKE_FIRST)/1_synth.choices $(LIKE_BUILD)/like.choices
	$(MAKE) --no-print-directory BUILD=$(LIKE_BUILD) RTL_FILES="$(RTL_1_2_FILES)" SYNTH_LIKE=$(LIKE_BUILD)/like.choices synth

# The list of the second run from a first run's list in another order must fail
like-choices-bad:
	@mkdir -p $(OWN_CHECKS)/like_choices_bad
	python3 tests/cases/like_choices_bad/reorder.py $(LIKE_FIRST)/1_synth.choices $(OWN_CHECKS)/like_choices_bad/first.choices
	! $(LIKE_CHOICES) $(BASE_BUILD)/1_synth.choices $(OWN_CHECKS)/like_choices_bad/first.choices \
	  $(OWN_CHECKS)/like_choices_bad/like.choices > $(OWN_CHECKS)/like_choices_bad/check.log
	@grep "^like choices: FAIL" $(OWN_CHECKS)/like_choices_bad/check.log

release-handoff: eco-metal like-synth
	$(RELEASE) $(ECO_FINAL).gds handoff

# Timing of the base and the changed layout, at each corner and in each mode
# in a session of its own, with the worst slack through the patch's spares
ECO_TIMING := $(ECO_BUILD)/timing
.PHONY: eco-timing
eco-timing: THREADS = 2
eco-timing: eco-metal
	@mkdir -p $(ECO_TIMING)
	@for layout in base eco; do for corner in slow typical fast; do for mode in func shift; do \
	  echo "$$layout $$corner $$mode"; done; done; done | xargs -P 6 -L 1 sh -c ' \
	  database=$(BASE_BUILD)/6_1_eco; spares=; if [ $$0 = eco ]; then database=$(ECO_FINAL); spares=$(ECO_FINAL)_spares_used.txt; fi; \
	  sdc=$(SDC_FUNC); if [ $$2 = shift ]; then sdc=$(SDC_SHIFT); fi; \
	  BUILD=$(BASE_BUILD) TIMING_LABEL=$$0 TIMING_CORNER=$$1 TIMING_MODE=$$2 TIMING_OUT=$(ECO_TIMING) TIMING_DB=$$database \
	  TIMING_SPARES=$$spares TIMING_SDC=$$sdc $(PNR_RUN) -log $(ECO_TIMING)/$$0_$$1_$$2.log flow/eco_timing.tcl > /dev/null 2>&1 \
	    || { tail -5 $(ECO_TIMING)/$$0_$$1_$$2.log; exit 1; }'
	@grep -h "^flow: eco_timing" $(ECO_TIMING)/*.log | sort

# The delivered views of the changed layout, into views/
.PHONY: release-views
release-views: release-handoff
	$(RELEASE) views

# Sign-off's DRC on more draws of windows of the changed layout, and the
# windows that hold its changed wires
.PHONY: release-drc-seeds
release-drc-seeds: eco-metal like-synth
	$(RELEASE) SIGNOFF_CONFIG=signoff/$(DESIGN)_eco.toml DRC_CHANGED=$(BASE_BUILD)/6_1_eco.def drc-seeds

# One own check on the changed layout, as make signoff runs it (release-own-equiv)
release-own-%: eco-metal like-synth
	$(RELEASE) $(FINAL_LAYOUT_RELEASE) $*

# The checks of release 1.2 on its changed layout, against the RTL of release
# 1.2 (designs/tmc_top_1_2.json), as its commit ran them
.PHONY: signoff-1.2
signoff-1.2: release-handoff
	@status=0; \
	signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_1_2 || status=1; \
	$(RELEASE) $(FINAL_LAYOUT_RELEASE) EQ_COPIES= FINAL_CHECKS="$(FINAL_CHECKS_1_2)" signoff-checks || status=1; \
	exit $$status
FINAL_CHECKS_1_2 := equiv check-floorplan check-floorplan-bad scan-sim scan-sim-broken xcheck xcheck-broken \
                    check-slvt check-slvt-bad check-gds-layers check-gds-layers-bad \
                    check-abstract check-abstract-bad integration-trial integration-trial-bad check-spares check-spares-bad \
                    equiv-reference like-choices-bad equiv-drop-bad

# RELEASES
# tmc_top is laid out by the flow above on the pins of release 1.2: its
# sign-off builds the final layout of release 1.2 first, the start of the
# [frozen] table, which keeps that floorplan. The derivative tmc_top_h8 has its
# own outline. make signoff signs off both parts, each with the release bars
# and the own checks on its final layout, and fails if either fails; make
# signoff-h8 takes the derivative alone. check-release-def compares the final
# layout with that of run release_2_1; it holds at the commits of releases 2.1
# and 3.0 (3bb1c87, b71c11a), not at later ones, and make signoff does not run it.
RELEASE_2_1_DEF := runs/release_2_1_final_def.sha256
SIGNOFF_PREREQUISITES := $(if $(LEVEL_SUFFIX),handoff,eco-metal handoff)
.PHONY: signoff signoff-h8 signoff-part check-release-def check-feed check-feed-bad
signoff:
	@status=0; \
	$(MAKE) --no-print-directory LEVEL=tmc_top signoff-part || status=1; \
	$(MAKE) --no-print-directory LEVEL=tmc_top_h8 signoff-part || status=1; \
	exit $$status

signoff-h8:
	$(MAKE) --no-print-directory LEVEL=tmc_top_h8 signoff-part

signoff-part: $(SIGNOFF_PREREQUISITES)
	@status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	exit $$status

check-release-def: $(BUILD)/6_1_eco.odb
	@sha256sum -c $(RELEASE_2_1_DEF) > $(LOGS)/release_def.log 2>&1 \
	  && echo "release 2.1: build/tmc_top/6_1_eco.def is the final layout of run release_2_1" \
	  || { cat $(LOGS)/release_def.log; echo "release 2.1: FAIL build/tmc_top/6_1_eco.def is not the final layout of run release_2_1"; exit 1; }

# The supply feed of sign-off's drop check against the supply pins of the
# final layout, and the feed of the other part, which must fail
check-feed: $(FINAL).odb
	python3 flow/feed_points.py $(FINAL).def $(SIGNOFF_FEED) --check

check-feed-bad: $(FINAL).odb
	! python3 flow/feed_points.py $(FINAL).def $(if $(LEVEL_SUFFIX),signoff/tmc_top.common.toml,signoff/tmc_top_h8.feed.toml) --check

# The derivative's feed from its floorplan (the M7 straps and their pins do
# not change after it)
.PHONY: feed-points
feed-points: $(BUILD)/2_floorplan.odb
	python3 flow/feed_points.py $(BUILD)/2_floorplan.def signoff/$(DESIGN).feed.toml \
	  --source "the floorplan of $(DESIGN) (make LEVEL=$(DESIGN) feed-points)" \
	  --title "Supply feed of $(DESIGN): the chip reaches the M7 straps at the north and south edges."

# CONTINUOUS INTEGRATION
ci:
	bash tests/ci.sh
