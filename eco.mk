# ==========================================================================
# eco.mk
# ECO 1 on the routed 40-gate layouts
# ==========================================================================

# ECO 1 leaves rtl/, tb/ and model/ as released. Its source is a copy of
# them in the build folder with the patches of eco/ applied, remade when
# the content of a source or a patch changes.
ECO1       := build/bonito/eco1
ECO1_SRC   := $(ECO1)/src
ECO1_PATCH := $(wildcard eco/*.patch)
ECO1_TREES := $(RTL_LIST) $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py)

.PHONY: eco1-sources

eco1-sources: $(ECO1_SRC)/applied
$(ECO1_SRC)/applied: $(ECO1)/stamps/sources.sha256
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp --parents $(ECO1_TREES) $(ECO1_SRC)/
	@for patch in $(ECO1_PATCH); do \
	    patch -s -p1 -d $(ECO1_SRC) < $$patch || { echo "eco1-sources: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO1_SRC) -name '*.orig' -delete
	@sed -e "s#^rtl/#$(ECO1_SRC)/rtl/#" rtl/files.f > $(ECO1_SRC)/files.f
	@echo "$(ECO1_PATCH)" > $@
	@echo "ECO 1 sources -> $(ECO1_SRC)"

$(ECO1)/stamps/sources.sha256: STAMP_INPUTS = $(ECO1_TREES) $(ECO1_PATCH)
$(ECO1)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAMP_INPUTS); echo "$(STAMP_TOOLS)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# --------------------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------------------

# The netlist is the sign-off's synthesized netlist of ECO 1 and the
# source of the patch's gates. It is made by the block's own synthesis
# script from the patched copy.
.PHONY: eco1-synth
eco1-synth: $(ECO1)/1_synth.v

$(ECO1)/stamps/synth.sha256: STAMP_INPUTS = $(ECO1_TREES) $(ECO1_PATCH) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk
$(ECO1)/stamps/synth.sha256: STAMP_TOOLS  = $(SYNTH_VERSION) threads $(THREADS)

$(ECO1)/1_synth.v: BUILD = $(ECO1)
$(ECO1)/1_synth.v: RTL_LIST = $(ECO1_SRC)/files.f
$(ECO1)/1_synth.v: $(ECO1_SRC)/applied $(ECO1)/stamps/synth.sha256
	@echo "synthesis of ECO 1 -> $@"
	@mkdir -p $(ECO1)/logs
	@$(SYNTH_RUN) > $(ECO1)/logs/1_synth.log 2>&1 || { tail -25 $(ECO1)/logs/1_synth.log; exit 1; }

# --------------------------------------------------------------------------
# Model and bench of the patched sources
# --------------------------------------------------------------------------

.PHONY: eco1-bench eco1-model-test

eco1-model-test: eco1-sources
	python3 -m unittest discover -s $(ECO1_SRC)/model

eco1-bench: eco1-sources eco1-model-test
	signoff run signoff/bonito_eco1.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bonito-eco1-bench

# --------------------------------------------------------------------------
# ECO on the routed layouts
# --------------------------------------------------------------------------

# Each revision's release 1.2 final DEF is the start, checked against the
# released sha256 before anything is built on it. The patch script finds
# the changed registers and copies their fan-in cones from the patched
# netlist into the base; the reduced revision takes the same cells and
# finds its own nets for their cut points. The layout takes the patch and
# the spare cells, the changed nets are routed with every other wire held,
# and their wiring is spliced back. Fill, GDS and views follow as in the
# flow.
ECO1_REVISIONS := base reduced
ECO1_KIT_LEF   := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
ECO1_PATCH_ARGS = --new-netlist $(ECO1)/1_synth.v \
                  --liberty $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  --lef $(ECO1_KIT_LEF)/sg13g2_tech.lef --lef $(ECO1_KIT_LEF)/sg13g2_stdcell.lef \
                  $(foreach sram,256x16 512x32 512x64,--lef $(KIT_LIB)/sg13g2_sram/lef/RM_IHPSG13_1P_$(sram)_c2_bm_bist.lef)
ECO1_SCRIPTS   := scripts/eco_patch.py scripts/eco_netlist.py
ECO1_LAYOUT    := flow/setup.tcl $(FUNC_SDC) flow/eco1_apply.tcl flow/eco1_route.tcl flow/eco1_join.tcl \
                  scripts/splice_nets.py flow/scale_spef.py

# eco1_env(revision): settings of a layout stage in that revision's folder
eco1_env = env RESULTS_DIR=$(ECO1)/$(1) REPORTS_DIR=$(ECO1)/$(1)/reports STATUS_FILE=$(ECO1)/$(1)/reports/flow_status.txt \
           PDN_SUMMARY=$(ECO1)/$(1)/reports/pdn_summary.txt ECO_START_DEF=$(ECO1)/$(1)/start.def \
           ECO_PATCH_TCL=$(ECO1)/$(1)/patch.tcl ECO_SPARE_TCL=$(ECO1)/$(1)/spares.tcl ECO_NETS=$(ECO1)/$(1)/nets.txt

# eco1_stage(revision, log, command): runs a stage into its log
eco1_stage = mkdir -p $(ECO1)/$(1)/logs $(ECO1)/$(1)/reports && \
             { $(3) > $(ECO1)/$(1)/logs/$(2).log 2>&1 || { tail -25 $(ECO1)/$(1)/logs/$(2).log; exit 1; }; }

.PHONY: eco1 eco1-start-check $(addprefix eco1-,$(ECO1_REVISIONS))

eco1: $(addprefix eco1-,$(ECO1_REVISIONS))

eco1-start-check:
	@sha256sum -c --quiet tests/cases/bonito_release_1.2.sha256 \
	    || { echo "eco1: the rebuilt release 1.2 layouts differ from R17"; exit 1; }

define eco1_revision
eco1-$(1): $(ECO1)/$(1)/6_final.gds

$(ECO1)/$(1)/stamps/start.sha256:  STAMP_INPUTS = build/bonito/$(1)/6_final.def tests/cases/bonito_release_1.2.sha256
$(ECO1)/$(1)/stamps/patch.sha256:  STAMP_INPUTS = $(ECO1_SCRIPTS)
$(ECO1)/$(1)/stamps/layout.sha256: STAMP_INPUTS = $(ECO1_LAYOUT)
$(ECO1)/$(1)/stamps/layout.sha256: STAMP_TOOLS  = $(LAYOUT_VERSION) threads $(THREADS)
$(ECO1)/$(1)/stamps/finish.sha256: STAMP_INPUTS = $(FINISH_INPUTS)
$(ECO1)/$(1)/stamps/finish.sha256: STAMP_TOOLS  = $(LAYOUT_VERSION) threads $(THREADS)

$(ECO1)/$(1)/stamps/%.sha256: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(STAMP_INPUTS); echo "$$(STAMP_TOOLS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(ECO1)/$(1)/start.def: $(ECO1)/$(1)/stamps/start.sha256
	@$(MAKE) --no-print-directory eco1-start-check
	@mkdir -p $$(@D)
	cp build/bonito/$(1)/6_final.def $$@

$(ECO1)/$(1)/patch.tcl: $(ECO1)/$(1)/start.def $(ECO1)/1_synth.v $(ECO1)/$(1)/stamps/patch.sha256 $(if $(filter reduced,$(1)),$(ECO1)/base/patch_logic.json)
	@echo "ECO 1 patch, $(1) -> $$@"
	@$$(call eco1_stage,$(1),eco1_patch,env THREADS=$(THREADS) python3 scripts/eco_patch.py \
	    --start-def $(ECO1)/$(1)/start.def $(ECO1_PATCH_ARGS) \
	    --tcl $$@ --nets $(ECO1)/$(1)/nets.txt --report $(ECO1)/$(1)/patch_report.tsv \
	    --spare-tcl $(ECO1)/$(1)/spares.tcl --spare-list $(ECO1)/$(1)/spares.tsv \
	    $(if $(filter reduced,$(1)),--replay --logic $(ECO1)/base/patch_logic.json,--logic $(ECO1)/base/patch_logic.json))
	@tail -8 $(ECO1)/$(1)/logs/eco1_patch.log

$(ECO1)/$(1)/7_eco.odb: $(ECO1)/$(1)/patch.tcl $(ECO1)/$(1)/stamps/layout.sha256
	@echo "ECO 1 layout, $(1) -> $$@"
	@$$(call eco1_stage,$(1),eco1_apply,$$(call eco1_env,$(1)) $(LAYOUT_RUN) flow/eco1_apply.tcl)
	@$$(call eco1_stage,$(1),eco1_route,$$(call eco1_env,$(1)) $(LAYOUT_RUN) flow/eco1_route.tcl)
	@cat $(ECO1)/$(1)/nets.txt $(ECO1)/$(1)/eco1_released.txt > $(ECO1)/$(1)/rerouted_nets.txt
	@$$(call eco1_stage,$(1),eco1_splice,python3 scripts/splice_nets.py $(ECO1)/$(1)/eco1_patched.def \
	    $(ECO1)/$(1)/eco1_scratch.def $(ECO1)/$(1)/rerouted_nets.txt $(ECO1)/$(1)/eco1_routed.def)
	@$$(call eco1_stage,$(1),eco1_join,$$(call eco1_env,$(1)) $(LAYOUT_RUN) flow/eco1_join.tcl)

$(ECO1)/$(1)/6_final.gds: $(ECO1)/$(1)/7_eco.odb $(ECO1)/$(1)/stamps/finish.sha256
	@echo "ECO 1 fill, GDS and netlist, $(1) -> $$@"
	@$$(call eco1_stage,$(1),6_finish,$$(call eco1_env,$(1)) $(LAYOUT_RUN) flow/finish.tcl)
	@$$(call eco1_stage,$(1),6_gds,klayout -b -r flow/merge_gds.py \
	    -rd def=$(ECO1)/$(1)/6_final.def -rd gds=$$@ -rd kit=$(KIT_LIB) -rd flow_home=$(FLOW_HOME))
$(ECO1)/$(1)/6_final.odb $(ECO1)/$(1)/6_final.def $(ECO1)/$(1)/6_final.v: $(ECO1)/$(1)/6_final.gds

$(ECO1)/$(1)/stamps/views.sha256: STAMP_INPUTS = $(VIEWS_INPUTS)
$(ECO1)/$(1)/stamps/views.sha256: STAMP_TOOLS  = $(LAYOUT_VERSION) threads $(THREADS)

eco1-$(1)-views: $(ECO1)/$(1)/views/$(VIEW_CELL)_pins.tsv
$(ECO1)/$(1)/views/$(VIEW_CELL)_pins.tsv: $(ECO1)/$(1)/6_final.gds $(ECO1)/$(1)/stamps/views.sha256
	@mkdir -p $(ECO1)/$(1)/views
	@grep -v -e '^ *set_driving_cell' -e '^ *set_timing_derate' $(FUNC_SDC) > $(ECO1)/$(1)/views_input.sdc
	@for corner in $(VIEW_CORNERS); do \
	    echo "ECO 1 views, $(1), $$$$corner"; \
	    $$(call eco1_stage,$(1),8_views_$$$$corner,$$(call eco1_env,$(1)) CORNERS=$$$$corner \
	        VIEW_SDC=$(ECO1)/$(1)/views_input.sdc $(LAYOUT_RUN) flow/views.tcl) || exit 1; \
	done
	@for mode in $(VIEW_MODES); do \
	    echo "ECO 1 views, $(1), $$$$mode"; \
	    $$(call eco1_stage,$(1),8_views_$$$$mode,$$(call eco1_env,$(1)) CORNERS="$(VIEW_CORNERS)" HANDOFF_MODE=$$$$mode \
	        HANDOFF_REVISION="ECO 1 $(1)" $(LAYOUT_RUN) flow/handoff.tcl) || exit 1; \
	done
	@$$(call eco1_stage,$(1),8_views,$$(call eco1_env,$(1)) VIEW_SHARED=1 VIEW_SDC=$(ECO1)/$(1)/views_input.sdc \
	    $(LAYOUT_RUN) flow/views.tcl)
	@ls $(subst $(VIEWS),$(ECO1)/$(1)/views,$(VIEW_FILES)) > /dev/null
	@echo "ECO 1 views -> $(ECO1)/$(1)/views"
endef

$(foreach revision,$(ECO1_REVISIONS),$(eval $(call eco1_revision,$(revision))))

# The reduced revision takes the base's patch, cell for cell.
$(ECO1)/base/patch_logic.json: $(ECO1)/base/patch.tcl

# --------------------------------------------------------------------------
# Frozen targets and sign-off inputs
# --------------------------------------------------------------------------

# The frozen table and goals of each revision are written from its patch
# into signoff/ by eco1-targets, and committed. make signoff checks that
# the rebuilt patch still gives the committed files.
.PHONY: eco1-targets eco1-targets-check eco1-power-sources

# eco1_targets(revision, output file)
eco1_targets = python3 scripts/eco_targets.py --revision $(1) --report $(ECO1)/$(1)/patch_report.tsv \
               --spares $(ECO1)/$(1)/spares.tsv --nets $(ECO1)/$(1)/nets.txt \
               --released $(ECO1)/$(1)/eco1_released.txt --start-def $(ECO1)/$(1)/start.def \
               --patched-def $(ECO1)/$(1)/eco1_patched.def --output $(2)

eco1-targets: $(foreach revision,$(ECO1_REVISIONS),$(ECO1)/$(revision)/7_eco.odb)
	$(foreach revision,$(ECO1_REVISIONS),$(call eco1_targets,$(revision),signoff/eco1_$(revision).toml) &&) true

eco1-targets-check: $(foreach revision,$(ECO1_REVISIONS),$(ECO1)/$(revision)/7_eco.odb)
	@status=0; for revision in $(ECO1_REVISIONS); do \
	    $(call eco1_targets,$$revision,$(ECO1)/$$revision/eco1_$$revision.toml) || status=1; \
	    cmp -s $(ECO1)/$$revision/eco1_$$revision.toml signoff/eco1_$$revision.toml \
	        || { echo "eco1-targets-check: signoff/eco1_$$revision.toml differs from the patch's targets"; status=1; }; \
	done; exit $$status

eco1-power-sources: $(foreach revision,$(ECO1_REVISIONS),$(ECO1)/$(revision)/6_final.def)
	$(foreach revision,$(ECO1_REVISIONS),python3 scripts/power_sources.py $(ECO1)/$(revision)/6_final.def \
	    signoff/eco1_$(revision).power.toml &&) true

# --------------------------------------------------------------------------
# Own checks of the ECO revisions
# --------------------------------------------------------------------------

ECO1_CHECKS := eco1-xcheck eco1-scan-shift eco1-floorplan eco1-spares eco1-equiv eco1-equiv-revisions eco1-mutant-proof \
               eco1-check-pins eco1-views-check eco1-clock-report eco1-liberty-copies eco1-paths
.PHONY: eco1-own-checks $(ECO1_CHECKS)

eco1-own-checks:
	@status=0; for check in $(ECO1_CHECKS); do \
	    ( $(call timed,bonito $$check,$(MAKE) --no-print-directory $$check) ) || status=1; \
	done; exit $$status

eco1-xcheck: eco1-sources
	env XCHECK_DIR=$(ECO1)/xcheck XCHECK_RTL_LIST=$(ECO1_SRC)/files.f \
	    XCHECK_TB=$(ECO1_SRC)/tb/bonito_xcheck_tb.sv tools/run_xcheck.sh

eco1-scan-shift:
	@status=0; for revision in $(ECO1_REVISIONS); do \
	    env SCAN_DIR=$(ECO1)/$$revision/scan tools/run_scan_shift.sh $(ECO1)/$$revision/6_final.v || status=1; \
	done; exit $$status

# The start utilization is the released floorplan stage's, from its report.
eco1-floorplan:
	env CHECK_DEF=$(ECO1)/base/6_final.def CHECK_FLOORPLAN_REPORT=build/bonito/base/reports/floorplan.rpt \
	    openroad -no_splash -exit scripts/check_floorplan.tcl
	env CHECK_DEF=$(ECO1)/reduced/6_final.def CHECK_BASE_DEF=$(ECO1)/base/6_final.def \
	    openroad -no_splash -exit scripts/check_floorplan.tcl

# The same spare list serves both revisions, and the final database keeps
# each spare and tie net by dont_touch, which DEF does not carry. A
# cluster whose grid point has no free sites clear of held Metal1 and
# Metal2 lands further off, so the largest gap to a spare is held to
# 600 um rather than the script's 300.
eco1-spares:
	@status=0; for revision in $(ECO1_REVISIONS); do \
	    python3 scripts/spare_cells.py $(ECO1)/$$revision/6_final.def --expected tests/cases/eco1/spare_cells.tsv \
	        --max-distance 600 \
	        --report $(ECO1)/$$revision/spare_cells.txt || status=1; \
	    env CHECK_ODB=$(ECO1)/$$revision/6_final.odb CHECK_SPARES=tests/cases/eco1/spare_cells.tsv \
	        $(LAYOUT_RUN) scripts/check_dont_touch.tcl || status=1; \
	done; exit $$status

eco1-check-pins:
	python3 scripts/compare_pins.py $(ECO1)/base/6_final.def $(ECO1)/reduced/6_final.def
	python3 scripts/compare_pins.py $(ECO1)/base/start.def $(ECO1)/base/6_final.def
	python3 scripts/compare_pins.py $(ECO1)/reduced/start.def $(ECO1)/reduced/6_final.def

eco1-views-check:
	$(call check_views,$(ECO1)/base,$(SIGNOFF_OUT)/bonito-eco1-base)
	$(call check_views,$(ECO1)/reduced,$(SIGNOFF_OUT)/bonito-eco1-reduced)

eco1-clock-report:
	@status=0; for revision in $(ECO1_REVISIONS); do \
	    env CLOCK_DEF=$(ECO1)/$$revision/6_final.def CLOCK_DIR=$(ECO1)/$$revision/clock_report THREADS=$(THREADS) \
	        openroad -no_splash -exit scripts/clock_report.tcl || status=1; \
	done; exit $$status

eco1-liberty-copies:
	$(call liberty_copies,$(ECO1)/base,$(SIGNOFF_OUT)/bonito-eco1-base)
	$(call liberty_copies,$(ECO1)/reduced,$(SIGNOFF_OUT)/bonito-eco1-reduced)
-include tools/eco.mk

# --------------------------------------------------------------------------
# Parts of make signoff
# --------------------------------------------------------------------------

.PHONY: eco1-layout eco1-signoff-base eco1-signoff-reduced

eco1-layout:
	@$(call timed,bonito release-1.2-layouts,$(MAKE) --no-print-directory finish reduced-finish)
	@$(call timed,bonito eco1-layouts,$(MAKE) --no-print-directory eco1-start-check eco1 eco1-base-views \
	    eco1-reduced-views eco1-power-sources eco1-targets-check)

eco1-signoff-base:
	@$(call timed,bonito eco1-base-signoff,signoff run signoff/bonito_eco1.toml -D variant=base $(SIGNOFF_FLAGS))

eco1-signoff-reduced:
	@$(call timed,bonito eco1-reduced-signoff,signoff run signoff/bonito_eco1.toml -D variant=reduced $(SIGNOFF_FLAGS))

# Worst slack of the paths that the ECO adds, in both modes at both
# corners, with the sign-off's copy of the cell Liberty and its extraction
.PHONY: eco1-paths
eco1-paths:
	@status=0; for revision in $(ECO1_REVISIONS); do \
	    rm -rf $(ECO1)/$$revision/eco1_paths && mkdir -p $(ECO1)/$$revision/eco1_paths; \
	    for mode in func shift; do for entry in $(LIBERTY_SPEFS); do \
	        corner=$${entry%%:*}; name=$$mode.$$corner; \
	        env LIBERTY_LAYOUT=$(ECO1)/$$revision LIBERTY_SPEF=$(SIGNOFF_OUT)/bonito-eco1-$$revision/parasitics/$${entry#*:}.spef \
	            LIBERTY_MODE=$$mode LIBERTY_CORNER=$$corner LIBERTY_COPY=platform \
	            LIBERTY_FIGURES=$(ECO1)/$$revision/eco1_paths/$$name.worst.tsv \
	            LIBERTY_ECO_PATHS=$(ECO1)/$$revision/eco1_paths/$$name.tsv \
	            openroad -no_splash -exit scripts/liberty_copies.tcl > $(ECO1)/$$revision/eco1_paths/$$name.log 2>&1 \
	            || { echo "eco1-paths: $$revision $$name failed"; status=1; }; \
	    done; done; \
	    echo "$$revision"; for file in $(ECO1)/$$revision/eco1_paths/*.tsv; do \
	        case $$file in *.worst.tsv) ;; *) cat $$file ;; esac; \
	    done | sort | column -t -s '	'; \
	done; exit $$status
