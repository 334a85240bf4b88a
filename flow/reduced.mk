# ==========================================================================
# reduced.mk
# Build of the reduced revision from the base layout
# ==========================================================================

# The reduced revision reads the base's placed database and final DEF as
# plain inputs, whose content goes into its stamps. No rule here builds or
# writes anything under the base's folder, so the base is made first with
# the ordinary targets.

REDUCED      := build/$(DESIGN)/reduced
REDUCED_LOGS := $(REDUCED)/logs
BASE_LAYOUT  := build/$(DESIGN)/base
BASE_PLACE   := $(BASE_LAYOUT)/3_place.odb
BASE_FINAL   := $(BASE_LAYOUT)/6_final.def
BASE_STITCHED := $(BASE_LAYOUT)/3_place.def

.PHONY: reduced-place reduced-cts reduced-route reduced-eco reduced-finish reduced-views \
        reduced-base-final reduced-base-place reduced-power-sources reduced-check-pins

ifeq ($(REVISION),reduced)
reduced-place reduced-cts reduced-route reduced-eco reduced-finish reduced-views:
	@echo "the reduced revision is built with the default REVISION, by the reduced-* targets"; exit 1
else

# Every stage of the revision runs with its own result, report and status
# paths in place of the base's, and keeps the base's logic.
REDUCED_ENV = env RESULTS_DIR=$(REDUCED) REPORTS_DIR=$(REDUCED)/reports \
              STATUS_FILE=$(REDUCED)/reports/flow_status.txt PDN_SUMMARY=$(REDUCED)/reports/pdn_summary.txt \
              FROZEN_LOGIC=1

# reduced_stage(log, command): runs a stage into its log, shows the end on failure
reduced_stage = mkdir -p $(REDUCED_LOGS) $(REDUCED)/reports && \
                { $(2) > $(REDUCED_LOGS)/$(1).log 2>&1 || { tail -25 $(REDUCED_LOGS)/$(1).log; exit 1; }; }

# --------------------------------------------------------------------------
# Input stamps
# --------------------------------------------------------------------------

$(REDUCED)/stamps/place.sha256:  STAMP_INPUTS = $(COMMON_INPUTS) flow/reduce.tcl flow/scan.tcl flow/pdn.tcl $(BASE_PLACE)
$(REDUCED)/stamps/cts.sha256:    STAMP_INPUTS = $(CTS_INPUTS)
$(REDUCED)/stamps/route.sha256:  STAMP_INPUTS = $(ROUTE_INPUTS)
$(REDUCED)/stamps/eco.sha256:    STAMP_INPUTS = $(COMMON_INPUTS) flow/reduced_eco.tcl flow/scale_spef.py $(REDUCED_HOOKS)
$(REDUCED)/stamps/eco.sha256:    STAMP_TOOLS  = $(LAYOUT_VERSION) threads $(THREADS) hold floor $(ECO_HOLD_FLOOR)
$(REDUCED)/stamps/finish.sha256: STAMP_INPUTS = $(FINISH_INPUTS)
$(REDUCED)/stamps/views.sha256:  STAMP_INPUTS = $(VIEWS_INPUTS)
$(REDUCED)/stamps/base.sha256:   STAMP_INPUTS = $(BASE_FINAL)
$(REDUCED)/stamps/stitched.sha256: STAMP_INPUTS = $(BASE_STITCHED)
$(REDUCED)/stamps/%.sha256:      STAMP_TOOLS  = $(LAYOUT_VERSION) threads $(THREADS)

$(REDUCED)/stamps/%.sha256: FORCE
	@test -f $(BASE_PLACE) -a -f $(BASE_FINAL) || { echo "the base layout is missing: make finish first"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(STAMP_INPUTS); echo "$(STAMP_TOOLS)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

reduced-place: $(REDUCED)/3_place.odb
$(REDUCED)/3_place.odb: $(REDUCED)/stamps/place.sha256
	@echo "reduced outline and placement -> $@"
	@$(call reduced_stage,3_place,$(REDUCED_ENV) BASE_PLACE=$(BASE_PLACE) $(LAYOUT_RUN) flow/reduce.tcl)
$(REDUCED)/3_place.def $(REDUCED)/3_place.v: $(REDUCED)/3_place.odb

reduced-cts: $(REDUCED)/4_cts.odb
$(REDUCED)/4_cts.odb: $(REDUCED)/3_place.odb $(REDUCED)/stamps/cts.sha256
	@echo "clock tree -> $@"
	@$(call reduced_stage,4_cts,$(REDUCED_ENV) $(LAYOUT_RUN) flow/cts.tcl)

reduced-route: $(REDUCED)/5_route.odb
$(REDUCED)/5_route.odb: $(REDUCED)/4_cts.odb $(REDUCED)/stamps/route.sha256
	@echo "routing -> $@"
	@$(call reduced_stage,5_route,$(REDUCED_ENV) $(LAYOUT_RUN) flow/route.tcl)

reduced-eco: $(REDUCED)/7_eco.odb
$(REDUCED)/7_eco.odb: $(REDUCED)/5_route.odb $(REDUCED)/stamps/eco.sha256
	@echo "routed-database repair -> $@"
	@$(call reduced_stage,7_eco,$(REDUCED_ENV) FLOW_HOOKS=$(REDUCED_HOOK_DIR) $(LAYOUT_RUN) flow/reduced_eco.tcl)

reduced-finish: $(REDUCED)/6_final.gds
$(REDUCED)/6_final.gds: $(REDUCED)/7_eco.odb $(REDUCED)/stamps/finish.sha256
	@echo "fill, GDS and netlist -> $@"
	@$(call reduced_stage,6_finish,$(REDUCED_ENV) $(LAYOUT_RUN) flow/finish.tcl)
	@$(call reduced_stage,6_gds,klayout -b -r flow/merge_gds.py \
	    -rd def=$(REDUCED)/6_final.def -rd gds=$@ -rd kit=$(KIT_LIB) -rd flow_home=$(FLOW_HOME))
$(REDUCED)/6_final.odb $(REDUCED)/6_final.def $(REDUCED)/6_final.v: $(REDUCED)/6_final.gds

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

REDUCED_VIEWS := $(REDUCED)/views

reduced-views: $(REDUCED_VIEWS)/$(VIEW_CELL)_pins.tsv
$(REDUCED_VIEWS)/$(VIEW_CELL)_pins.tsv: $(REDUCED)/6_final.gds $(REDUCED)/stamps/views.sha256
	@mkdir -p $(REDUCED_VIEWS)
	@rm -f $(REDUCED_VIEWS)/$(VIEW_CELL).sdc $(REDUCED_VIEWS)/views_input.sdc
	grep -v -e '^ *set_driving_cell' -e '^ *set_timing_derate' $(FUNC_SDC) > $(REDUCED)/views_input.sdc
	@for corner in $(VIEW_CORNERS); do \
	    echo "views, $$corner -> $(REDUCED_VIEWS)/$(VIEW_CELL)_$$corner.lib"; \
	    $(call reduced_stage,8_views_$$corner,$(REDUCED_ENV) CORNERS=$$corner VIEW_SDC=$(REDUCED)/views_input.sdc \
	        $(LAYOUT_RUN) flow/views.tcl) || exit 1; \
	done
	@for mode in $(VIEW_MODES); do \
	    echo "views, $$mode -> $(REDUCED_VIEWS)/$(VIEW_CELL)_$$mode.sdc"; \
	    $(call reduced_stage,8_views_$$mode,$(REDUCED_ENV) CORNERS="$(VIEW_CORNERS)" HANDOFF_MODE=$$mode \
	        HANDOFF_REVISION=reduced $(LAYOUT_RUN) flow/handoff.tcl) || exit 1; \
	done
	@echo "views -> $(REDUCED_VIEWS)"
	@$(call reduced_stage,8_views,$(REDUCED_ENV) VIEW_SHARED=1 VIEW_SDC=$(REDUCED)/views_input.sdc \
	    $(LAYOUT_RUN) flow/views.tcl)
	@$(if $(VIEW_GDS),$(call reduced_stage,8_views_gds,klayout -b -r flow/rename_gds.py \
	    -rd gds=$(REDUCED)/6_final.gds -rd out=$(REDUCED_VIEWS)/$(VIEW_CELL).gds -rd cell=$(VIEW_CELL)),true)
	@ls $(subst $(VIEWS),$(REDUCED_VIEWS),$(VIEW_FILES)) > /dev/null

# --------------------------------------------------------------------------
# Sign-off inputs and pin comparison
# --------------------------------------------------------------------------

# The frozen comparison starts from a copy of the base's final layout, so
# that a rebuild of the base in progress cannot change it mid-run.
reduced-base-final: $(REDUCED)/base_final.def
$(REDUCED)/base_final.def: $(REDUCED)/stamps/base.sha256
	@mkdir -p $(@D)
	cp $(BASE_FINAL) $@

# The frozen logic is the base's scan-stitched placed netlist, which the
# reduced revision starts from. The base's own repair after its clock
# tree rewrote some gates into others of the same logic, which the frozen
# rule does not accept between two layouts.
reduced-base-place: $(REDUCED)/base_place.def
$(REDUCED)/base_place.def: $(REDUCED)/stamps/stitched.sha256
	@mkdir -p $(@D)
	cp $(BASE_STITCHED) $@

# feed points of the IR-drop analysis, from the revision's TopMetal1 straps
reduced-power-sources: $(REDUCED)/6_final.def
	python3 scripts/power_sources.py $(REDUCED)/6_final.def signoff/$(FILE_PREFIX)reduced.power.toml

reduced-check-pins: $(REDUCED)/base_final.def $(REDUCED)/6_final.def
	python3 scripts/compare_pins.py $(REDUCED)/base_final.def $(REDUCED)/6_final.def

-include tools/reduced.mk

endif
