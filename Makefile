# ==========================================================================
# Makefile
# Build of bonito from RTL to GDS
# ==========================================================================

DESIGN   := bonito
REVISION ?= base
THREADS  ?= 8
BUILD    := build/$(DESIGN)/$(REVISION)
LOGS     := $(BUILD)/logs

export PDK_ROOT ?= /opt/pdk
KIT_LIB  := $(PDK_ROOT)/ihp-sg13g2/libs.ref

RTL_LIST  := rtl/files.f
RTL_FILES := $(shell sed -e 's/[\#].*//' $(RTL_LIST) 2>/dev/null)
FUNC_SDC  := constraints/func.sdc
SRAM_LIBS_SLOW := $(foreach sram,256x16 512x32 512x64,$(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_$(sram)_c2_bm_bist_slow_1p08V_125C.lib)

include tools/tools.mk

# Settings that every layout stage reads
export THREADS
export RESULTS_DIR := $(BUILD)
export REPORTS_DIR := $(BUILD)/reports
export SDC_FILE    := $(FUNC_SDC)

.PHONY: all synth floorplan place cts route finish ci-flow check-floorplan picture equiv clean FORCE
.DELETE_ON_ERROR:

all: finish

# --------------------------------------------------------------------------
# Input stamps
# --------------------------------------------------------------------------

# A stamp holds the sha256 of a stage's own inputs and is replaced only
# when that content changes, so a fresh checkout with new file dates does
# not redo a stage. Outputs of the stage before are ordinary prerequisites.
SYNTH_INPUTS     := $(RTL_LIST) $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk
FLOORPLAN_INPUTS := flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pins.tcl flow/pdn.tcl $(FUNC_SDC)
PLACE_INPUTS     := flow/setup.tcl flow/place.tcl flow/scan.tcl $(FUNC_SDC)
CTS_INPUTS       := flow/setup.tcl flow/cts.tcl $(FUNC_SDC)
ROUTE_INPUTS     := flow/setup.tcl flow/route.tcl $(FUNC_SDC)
FINISH_INPUTS    := flow/setup.tcl flow/finish.tcl flow/merge_gds.py $(FUNC_SDC)

$(BUILD)/stamps/synth.sha256:     STAMP_INPUTS = $(SYNTH_INPUTS)
$(BUILD)/stamps/synth.sha256:     STAMP_TOOLS  = $(SYNTH_VERSION)
$(BUILD)/stamps/floorplan.sha256: STAMP_INPUTS = $(FLOORPLAN_INPUTS)
$(BUILD)/stamps/place.sha256:     STAMP_INPUTS = $(PLACE_INPUTS)
$(BUILD)/stamps/cts.sha256:       STAMP_INPUTS = $(CTS_INPUTS)
$(BUILD)/stamps/route.sha256:     STAMP_INPUTS = $(ROUTE_INPUTS)
$(BUILD)/stamps/finish.sha256:    STAMP_INPUTS = $(FINISH_INPUTS)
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
run_stage = mkdir -p $(LOGS) && { $(2) > $(LOGS)/$(1).log 2>&1 || { tail -25 $(LOGS)/$(1).log; exit 1; }; }

synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.sha256
	@echo "synthesis -> $@"
	@$(call run_stage,1_synth,$(SYNTH_RUN))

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

finish: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/5_route.odb $(BUILD)/stamps/finish.sha256
	@echo "fill, GDS and netlist -> $@"
	@$(call run_stage,6_finish,$(LAYOUT_RUN) flow/finish.tcl)
	@$(call run_stage,6_gds,klayout -b -r flow/merge_gds.py \
	    -rd def=$(BUILD)/6_final.def -rd gds=$@ -rd kit=$(KIT_LIB))

# --------------------------------------------------------------------------
# Checks and pictures
# --------------------------------------------------------------------------

check-floorplan: $(BUILD)/3_place.def
	env CHECK_DEF=$(BUILD)/3_place.def openroad -no_splash -exit scripts/check_floorplan.tcl

# The CI flow ends at placement. It fails on an unconstrained endpoint, an
# illegal placement or an unconnected supply, and on any floorplan target.
ci-flow: place
	@$(call run_stage,3_gates,$(LAYOUT_RUN) flow/gates.tcl)
	@$(MAKE) --no-print-directory check-floorplan

picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/3_place.def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/3_place.def PNG=$@ \
	    openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

clean:
	rm -rf $(BUILD)
