# ==========================================================================
# Makefile
# Build of bonito from RTL to GDS and hand-off views
# ==========================================================================

BLOCK    ?= bonito
DESIGN   := $(BLOCK)
REVISION ?= base
BUILD    := build/$(DESIGN)/$(REVISION)
LOGS     := $(BUILD)/logs
VIEWS    := $(BUILD)/views

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
KIT_LIB  := $(PDK_ROOT)/ihp-sg13g2/libs.ref

RTL_LIST  := rtl/files.f
RTL_FILES := $(shell sed -e 's/[\#].*//' $(RTL_LIST) 2>/dev/null)
FUNC_SDC  := constraints/func.sdc
SRAM_LIBS_SLOW := $(foreach sram,256x16 512x32 512x64,$(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_$(sram)_c2_bm_bist_slow_1p08V_125C.lib)

# The 48-gate derivative is the same RTL with its gate count set by a
# define. Its files carry the block's name, so that both blocks build side
# by side, and the 40-gate block keeps the names it was released with. The
# thread count of each block is pinned, because the layout follows it.
ifeq ($(BLOCK),bonito)
RTL_DEFINES :=
VIEW_CELL   := bonito
FILE_PREFIX :=
THREADS     := 8
else ifeq ($(BLOCK),bonito48)
RTL_DEFINES := BONITO_GATES=48
VIEW_CELL   := bonito48
FILE_PREFIX := bonito48_
THREADS     := 7
export ECO_HOLD_FLOOR := 0.05
else
$(error BLOCK is bonito or bonito48, not $(BLOCK))
endif
export RTL_DEFINES VIEW_CELL

# The derivative is built from a copy of rtl/ with ECO 3's repair of the
# derotator applied, remade when the content of a source or the patch
# changes. The 40-gate block's rtl/ stays as released, since its
# steppings are made from those layouts.
ifeq ($(BLOCK),bonito48)
SOURCE_COPY   := build/bonito48/src
REPAIR_PATCH  := eco/eco3/derotator.patch
SOURCE_INPUTS := rtl/files.f $(RTL_FILES) $(REPAIR_PATCH)
RTL_LIST      := $(SOURCE_COPY)/files.f
RTL_FILES     := $(addprefix $(SOURCE_COPY)/,$(RTL_FILES))
export XCHECK_RTL_LIST := $(RTL_LIST)
endif

# The derivative's views also hold its GDS under the block's name.
VIEW_GDS := $(if $(filter-out bonito,$(VIEW_CELL)),$(VIEWS)/$(VIEW_CELL).gds)

include tools/tools.mk

# Settings that every layout stage reads
export THREADS
export RESULTS_DIR := $(BUILD)
export REPORTS_DIR := $(BUILD)/reports
export SDC_FILE    := $(FUNC_SDC)
export STATUS_FILE := $(BUILD)/reports/flow_status.txt
export PDN_SUMMARY := $(BUILD)/reports/pdn_summary.txt

.PHONY: all synth floorplan place cts route eco finish views ci-flow check-floorplan pictures equiv clean FORCE
.DELETE_ON_ERROR:

all: finish views

# --------------------------------------------------------------------------
# Input stamps
# --------------------------------------------------------------------------

# A stamp holds the sha256 of a stage's own inputs and is replaced only
# when that content changes, so a fresh checkout with new file dates does
# not redo a stage. Outputs of the stage before are ordinary prerequisites.
COMMON_INPUTS    := flow/setup.tcl $(FUNC_SDC)
SYNTH_INPUTS     := $(RTL_LIST) $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk
FLOORPLAN_INPUTS := $(COMMON_INPUTS) flow/floorplan.tcl flow/scan.tcl flow/pins.tcl flow/pdn.tcl
PLACE_INPUTS     := $(COMMON_INPUTS) flow/place.tcl flow/scan.tcl
CTS_INPUTS       := $(COMMON_INPUTS) flow/cts.tcl
ROUTE_INPUTS     := $(COMMON_INPUTS) flow/route.tcl flow/scale_spef.py
ECO_INPUTS       := $(COMMON_INPUTS) flow/eco.tcl flow/scale_spef.py $(LAYOUT_HOOKS)
FINISH_INPUTS    := $(COMMON_INPUTS) flow/finish.tcl flow/merge_gds.py
VIEWS_INPUTS     := $(COMMON_INPUTS) constraints/shift.sdc flow/views.tcl flow/scale_spef.py \
                    flow/handoff.tcl flow/handoff_sdc.tcl flow/abstract.py $(if $(VIEW_GDS),flow/rename_gds.py)

$(BUILD)/stamps/synth.sha256:     STAMP_INPUTS = $(SYNTH_INPUTS)
$(BUILD)/stamps/synth.sha256:     STAMP_TOOLS  = $(SYNTH_VERSION) $(RTL_DEFINES) threads $(THREADS)
$(BUILD)/stamps/floorplan.sha256: STAMP_INPUTS = $(FLOORPLAN_INPUTS)
$(BUILD)/stamps/place.sha256:     STAMP_INPUTS = $(PLACE_INPUTS)
$(BUILD)/stamps/cts.sha256:       STAMP_INPUTS = $(CTS_INPUTS)
$(BUILD)/stamps/route.sha256:     STAMP_INPUTS = $(ROUTE_INPUTS)
$(BUILD)/stamps/eco.sha256:       STAMP_INPUTS = $(ECO_INPUTS)
$(BUILD)/stamps/eco.sha256:       STAMP_TOOLS  = $(LAYOUT_VERSION) threads $(THREADS) hold floor $(ECO_HOLD_FLOOR)
$(BUILD)/stamps/finish.sha256:    STAMP_INPUTS = $(FINISH_INPUTS)
$(BUILD)/stamps/views.sha256:     STAMP_INPUTS = $(VIEWS_INPUTS)
$(BUILD)/stamps/%.sha256:         STAMP_TOOLS ?= $(LAYOUT_VERSION) threads $(THREADS)

$(BUILD)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAMP_INPUTS); echo "$(STAMP_TOOLS)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

FORCE:

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

# run_stage(log, command): runs a stage into its log, shows the end on failure
run_stage = mkdir -p $(LOGS) $(REPORTS_DIR) && { $(2) > $(LOGS)/$(1).log 2>&1 || { tail -25 $(LOGS)/$(1).log; exit 1; }; }

# repaired source copy of the derivative
ifdef SOURCE_COPY
$(SOURCE_COPY)/stamps/sources.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SOURCE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(RTL_LIST): $(SOURCE_COPY)/stamps/sources.sha256
	@rm -rf $(SOURCE_COPY)/rtl && mkdir -p $(SOURCE_COPY)
	@cp --parents $(filter rtl/%,$(SOURCE_INPUTS)) $(SOURCE_COPY)/
	@patch -s -p1 -d $(SOURCE_COPY) < $(REPAIR_PATCH) || { echo "sources: $(REPAIR_PATCH) does not apply"; exit 1; }
	@find $(SOURCE_COPY) -name '*.orig' -delete
	@sed -e "s#^rtl/#$(SOURCE_COPY)/rtl/#" rtl/files.f > $@
	@echo "repaired sources -> $(SOURCE_COPY)"

$(BUILD)/stamps/synth.sha256: | $(RTL_LIST)
endif

synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.sha256
	@echo "synthesis -> $@"
	@$(call run_stage,1_synth,$(SYNTH_RUN))
	@$(SYNTH_STATUS)

floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/stamps/floorplan.sha256
	@echo "floorplan -> $@"
	@$(call run_stage,2_floorplan,env NETLIST=$(BUILD)/1_synth.v $(LAYOUT_RUN) flow/floorplan.tcl)

place: $(BUILD)/3_place.odb
$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb $(BUILD)/stamps/place.sha256
	@echo "placement -> $@"
	@$(call run_stage,3_place,$(LAYOUT_RUN) flow/place.tcl)
$(BUILD)/3_place.def $(BUILD)/3_place.v: $(BUILD)/3_place.odb

cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(BUILD)/stamps/cts.sha256
	@echo "clock tree -> $@"
	@$(call run_stage,4_cts,$(LAYOUT_RUN) flow/cts.tcl)

route: $(BUILD)/5_route.odb
$(BUILD)/5_route.odb: $(BUILD)/4_cts.odb $(BUILD)/stamps/route.sha256
	@echo "routing -> $@"
	@$(call run_stage,5_route,$(LAYOUT_RUN) flow/route.tcl)

# The ECO stage always runs after routing. It changes nothing on a route
# that meets timing, and the finish stage reads its database.
eco: $(BUILD)/7_eco.odb
$(BUILD)/7_eco.odb: $(BUILD)/5_route.odb $(BUILD)/stamps/eco.sha256
	@echo "routed-database repair -> $@"
	@$(call run_stage,7_eco,$(LAYOUT_RUN) flow/eco.tcl)

finish: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/7_eco.odb $(BUILD)/stamps/finish.sha256
	@echo "fill, GDS and netlist -> $@"
	@$(call run_stage,6_finish,$(LAYOUT_RUN) flow/finish.tcl)
	@$(call run_stage,6_gds,klayout -b -r flow/merge_gds.py \
	    -rd def=$(BUILD)/6_final.def -rd gds=$@ -rd kit=$(KIT_LIB) -rd flow_home=$(FLOW_HOME))
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.gds

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

# The timing models are written from the functional constraints of the
# layout flow without set_driving_cell, whose cell a timing model would
# count into every arc, and without the derates, which the integrator's
# timing applies to the model's arcs. Each corner's model is written in a
# session that loads that corner alone. Each mode's hand-off SDC is the
# committed SDC as the sign-off reads it, written out as plain SDC by
# flow/handoff.tcl in a session that holds every corner.
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift
VIEW_FILES   := $(VIEW_GDS) $(VIEWS)/$(VIEW_CELL).lef $(VIEWS)/$(VIEW_CELL).v $(VIEWS)/$(VIEW_CELL)_pins.tsv \
                $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(VIEW_CELL)_$(mode).sdc) \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_CELL)_$(corner).lib $(VIEWS)/$(VIEW_CELL)_$(corner).spef)

views: $(VIEWS)/$(VIEW_CELL)_pins.tsv
$(VIEWS)/$(VIEW_CELL)_pins.tsv: $(BUILD)/6_final.gds $(BUILD)/stamps/views.sha256
	@mkdir -p $(VIEWS)
	@rm -f $(VIEWS)/$(VIEW_CELL).sdc $(VIEWS)/views_input.sdc
	grep -v -e '^ *set_driving_cell' -e '^ *set_timing_derate' $(FUNC_SDC) > $(BUILD)/views_input.sdc
	@for corner in $(VIEW_CORNERS); do \
	    echo "views, $$corner -> $(VIEWS)/$(VIEW_CELL)_$$corner.lib"; \
	    $(call run_stage,8_views_$$corner,env CORNERS=$$corner VIEW_SDC=$(BUILD)/views_input.sdc \
	        $(LAYOUT_RUN) flow/views.tcl) || exit 1; \
	done
	@for mode in $(VIEW_MODES); do \
	    echo "views, $$mode -> $(VIEWS)/$(VIEW_CELL)_$$mode.sdc"; \
	    $(call run_stage,8_views_$$mode,env CORNERS="$(VIEW_CORNERS)" HANDOFF_MODE=$$mode HANDOFF_REVISION=$(REVISION) \
	        $(LAYOUT_RUN) flow/handoff.tcl) || exit 1; \
	done
	@echo "views -> $(VIEWS)"
	@$(call run_stage,8_views,env VIEW_SHARED=1 VIEW_SDC=$(BUILD)/views_input.sdc $(LAYOUT_RUN) flow/views.tcl)
	@$(if $(VIEW_GDS),$(call run_stage,8_views_gds,klayout -b -r flow/rename_gds.py \
	    -rd gds=$(BUILD)/6_final.gds -rd out=$(VIEWS)/$(VIEW_CELL).gds -rd cell=$(VIEW_CELL)),true)
	@ls $(VIEW_FILES) > /dev/null

# --------------------------------------------------------------------------
# Checks and pictures
# --------------------------------------------------------------------------

check-floorplan: $(BUILD)/3_place.def
	env CHECK_DEF=$(BUILD)/3_place.def CHECK_FLOORPLAN_REPORT=$(BUILD)/reports/floorplan.rpt \
	    openroad -no_splash -exit scripts/check_floorplan.tcl

# The CI flow ends at detailed placement. It fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or
# placement or an unconnected supply, and on any floorplan target.
ci-flow: place
	@$(call run_stage,3_gates,$(LAYOUT_RUN) flow/gates.tcl)
	@$(MAKE) --no-print-directory check-floorplan

pictures: runs/$(FILE_PREFIX)placed.png runs/$(FILE_PREFIX)routed.png
runs/$(FILE_PREFIX)placed.png: $(BUILD)/3_place.def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/3_place.def PNG=$@ \
	    openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture_placed.log 2>&1
runs/$(FILE_PREFIX)routed.png: $(BUILD)/6_final.def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/6_final.def PNG=$@ \
	    openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture_routed.log 2>&1

clean:
	rm -rf $(BUILD)

-include flow/reduced.mk
-include verify.mk
-include views.mk
-include eco.mk
-include eco2.mk
-include checks_eco2.mk
-include eco3.mk
