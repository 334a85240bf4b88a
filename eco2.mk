# ==========================================================================
# eco2.mk
# ECO 2 in metal only on the spare cells of the ECO 1 layouts
# ==========================================================================

# ECO 2's source is ECO 1's patched copy with the patches of eco/eco2/
# applied on top, remade when a source or a patch changes.
ECO2       := build/bonito/eco2
ECO2_SRC   := $(ECO2)/src
ECO2_PATCH := $(sort $(wildcard eco/eco2/*.patch))
ECO2_TREES := $(ECO1_TREES) $(ECO1_PATCH) $(ECO2_PATCH)

.PHONY: eco2-sources

eco2-sources: $(ECO2_SRC)/applied
$(ECO2_SRC)/applied: $(ECO1_SRC)/applied $(ECO2)/stamps/sources.sha256
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cd $(ECO1_SRC) && cp --parents $(patsubst %,%,$(filter-out $(ECO1_PATCH),$(ECO1_TREES))) $(CURDIR)/$(ECO2_SRC)/
	@for patch in $(ECO2_PATCH); do \
	    patch -s -p1 -d $(ECO2_SRC) < $$patch || { echo "eco2-sources: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO2_SRC) -name '*.orig' -delete
	@sed -e "s#^rtl/#$(ECO2_SRC)/rtl/#" rtl/files.f > $(ECO2_SRC)/files.f
	@echo "$(ECO2_PATCH)" > $@
	@echo "ECO 2 sources -> $(ECO2_SRC)"

$(ECO2)/stamps/sources.sha256: STAMP_INPUTS = $(ECO2_TREES)
$(ECO2)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAMP_INPUTS); echo "$(STAMP_TOOLS)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# --------------------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------------------

# The netlist is the sign-off's synthesized netlist of ECO 2 and the
# source of the netlist difference that the patch maps onto spare cells.
.PHONY: eco2-synth
eco2-synth: $(ECO2)/1_synth.v

$(ECO2)/stamps/synth.sha256: STAMP_INPUTS = $(RTL_LIST) $(RTL_FILES) eco/rtl.patch eco/eco2/rtl.patch $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk
$(ECO2)/stamps/synth.sha256: STAMP_TOOLS  = $(SYNTH_VERSION) threads $(THREADS)

$(ECO2)/1_synth.v: BUILD = $(ECO2)
$(ECO2)/1_synth.v: RTL_LIST = $(ECO2_SRC)/files.f
$(ECO2)/1_synth.v: $(ECO2)/stamps/synth.sha256 | $(ECO2_SRC)/applied
	@echo "synthesis of ECO 2 -> $@"
	@mkdir -p $(ECO2)/logs
	@$(SYNTH_RUN) > $(ECO2)/logs/1_synth.log 2>&1 || { tail -25 $(ECO2)/logs/1_synth.log; exit 1; }

# --------------------------------------------------------------------------
# Model and bench of the patched sources
# --------------------------------------------------------------------------

.PHONY: eco2-bench eco2-model-test

eco2-model-test: eco2-sources
	python3 -m unittest discover -s $(ECO2_SRC)/model

# The committed ECO 2 case must be what its generator writes from the
# targets case with the patched model.
.PHONY: eco2-cases-check
eco2-cases-check: eco2-sources
	@rm -rf $(ECO2)/cases && python3 eco/eco2/make_cases.py --model $(ECO2_SRC)/model --out $(ECO2)/cases
	@diff -r $(ECO2)/cases tests/cases/eco2 \
	    || { echo "eco2-cases-check: tests/cases/eco2 differs from what eco/eco2/make_cases.py writes"; exit 1; }
	@echo "eco2-cases-check: tests/cases/eco2 is what its generator writes"

eco2-bench: eco2-sources eco2-model-test
	signoff run signoff/bonito_eco2.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bonito-eco2-bench

# --------------------------------------------------------------------------
# ECO on the routed layouts
# --------------------------------------------------------------------------

# Each revision's release 1.3 final DEF is the start, checked against the
# released sha256 before anything is built on it. The patch script maps
# the netlist difference onto ECO 1's spare cells, the changed nets are
# routed with every other wire held, and their wiring is spliced back. No
# cell is added, removed or moved.
ECO2_REVISIONS := base reduced
ECO2_PATCH_ARGS = --new-netlist $(ECO2)/1_synth.v --spares tests/cases/eco1/spare_cells.tsv \
                  --liberty $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  --lef $(ECO1_KIT_LEF)/sg13g2_tech.lef --lef $(ECO1_KIT_LEF)/sg13g2_stdcell.lef \
                  $(foreach sram,256x16 512x32 512x64,--lef $(KIT_LIB)/sg13g2_sram/lef/RM_IHPSG13_1P_$(sram)_c2_bm_bist.lef)
ECO2_SCRIPTS   := scripts/eco2_patch.py scripts/eco_patch.py scripts/eco_netlist.py tests/cases/eco1/spare_cells.tsv
ECO2_LAYOUT    := flow/setup.tcl $(FUNC_SDC) flow/eco2_apply.tcl flow/eco2_route.tcl flow/eco2_join.tcl \
                  $(wildcard tools/eco2_hooks/*.tcl) \
                  scripts/splice_nets.py flow/scale_spef.py

# eco2_env(revision): settings of a layout stage in that revision's folder
eco2_env = env RESULTS_DIR=$(ECO2)/$(1) REPORTS_DIR=$(ECO2)/$(1)/reports STATUS_FILE=$(ECO2)/$(1)/reports/flow_status.txt \
           PDN_SUMMARY=$(ECO2)/$(1)/reports/pdn_summary.txt ECO_START_DEF=$(ECO2)/$(1)/start.def \
           ECO_PATCH_TCL=$(ECO2)/$(1)/patch.tcl ECO_SPARE_TCL=$(ECO1)/$(1)/spares.tcl ECO_NETS=$(ECO2)/$(1)/nets.txt \
           ECO_UNLOADED=$(ECO2)/$(1)/unloaded.txt FLOW_HOOKS=tools/eco2_hooks

# eco2_stage(revision, log, command): runs a stage into its log
eco2_stage = mkdir -p $(ECO2)/$(1)/logs $(ECO2)/$(1)/reports && \
             { $(3) > $(ECO2)/$(1)/logs/$(2).log 2>&1 || { tail -25 $(ECO2)/$(1)/logs/$(2).log; exit 1; }; }

.PHONY: eco2 eco2-start-check $(addprefix eco2-,$(ECO2_REVISIONS))

eco2: $(addprefix eco2-,$(ECO2_REVISIONS))

eco2-start-check:
	@sha256sum -c --quiet tests/cases/bonito_release_1.3.sha256 \
	    || { echo "eco2: the rebuilt release 1.3 layouts differ from R19"; exit 1; }

define eco2_revision
eco2-$(1): $(ECO2)/$(1)/6_final.gds

$(ECO2)/$(1)/stamps/start.sha256:  STAMP_INPUTS = $(ECO1)/$(1)/6_final.def tests/cases/bonito_release_1.3.sha256
$(ECO2)/$(1)/stamps/patch.sha256:  STAMP_INPUTS = $(ECO2_SCRIPTS)
$(ECO2)/$(1)/stamps/layout.sha256: STAMP_INPUTS = $(ECO2_LAYOUT)
$(ECO2)/$(1)/stamps/layout.sha256: STAMP_TOOLS  = $(LAYOUT_VERSION) threads $(THREADS)
$(ECO2)/$(1)/stamps/finish.sha256: STAMP_INPUTS = $(FINISH_INPUTS)
$(ECO2)/$(1)/stamps/finish.sha256: STAMP_TOOLS  = $(LAYOUT_VERSION) threads $(THREADS)

$(ECO2)/$(1)/stamps/%.sha256: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(STAMP_INPUTS); echo "$$(STAMP_TOOLS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(ECO2)/$(1)/start.def: $(ECO2)/$(1)/stamps/start.sha256
	@$(MAKE) --no-print-directory eco2-start-check
	@mkdir -p $$(@D)
	cp $(ECO1)/$(1)/6_final.def $$@

$(ECO2)/$(1)/patch.tcl: $(ECO2)/$(1)/start.def $(ECO2)/1_synth.v $(ECO2)/$(1)/stamps/patch.sha256 $(if $(filter reduced,$(1)),$(ECO2)/base/used_spares.tsv $(ECO2)/base/patch_logic.json)
	@echo "ECO 2 patch, $(1) -> $$@"
	@$$(call eco2_stage,$(1),eco2_patch,python3 scripts/eco2_patch.py \
	    --start-def $(ECO2)/$(1)/start.def $(ECO2_PATCH_ARGS) \
	    --tcl $$@ --nets $(ECO2)/$(1)/nets.txt --unloaded $(ECO2)/$(1)/unloaded.txt --used $(ECO2)/$(1)/used_spares.tsv \
	    --report $(ECO2)/$(1)/patch_report.tsv --clock-report $(ECO2)/$(1)/clock_choice.tsv \
	    --logic $(ECO2)/$(1)/patch_logic.json \
	    $(if $(filter reduced,$(1)),--prefer $(ECO2)/base/used_spares.tsv --replay $(ECO2)/base/patch_logic.json \
	        --replay-def $(ECO2)/base/start.def))
	@grep -e '^spares used' -e '^clock:' -e '^scan: chain [0-9]' -e '^nets changed' $(ECO2)/$(1)/logs/eco2_patch.log

$(ECO2)/$(1)/7_eco.odb: $(ECO2)/$(1)/patch.tcl $(ECO2)/$(1)/stamps/layout.sha256
	@echo "ECO 2 layout, $(1) -> $$@"
	@$$(call eco2_stage,$(1),eco2_apply,$$(call eco2_env,$(1)) $(LAYOUT_RUN) flow/eco2_apply.tcl)
	@$$(call eco2_stage,$(1),eco2_route,$$(call eco2_env,$(1)) $(LAYOUT_RUN) flow/eco2_route.tcl)
	@cat $(ECO2)/$(1)/nets.txt $(ECO2)/$(1)/eco2_released.txt > $(ECO2)/$(1)/rerouted_nets.txt
	@$$(call eco2_stage,$(1),eco2_splice,python3 scripts/splice_nets.py $(ECO2)/$(1)/eco2_patched.def \
	    $(ECO2)/$(1)/eco2_scratch.def $(ECO2)/$(1)/rerouted_nets.txt $(ECO2)/$(1)/eco2_routed.def)
	@$$(call eco2_stage,$(1),eco2_join,$$(call eco2_env,$(1)) $(LAYOUT_RUN) flow/eco2_join.tcl)

$(ECO2)/$(1)/6_final.gds: $(ECO2)/$(1)/7_eco.odb $(ECO2)/$(1)/stamps/finish.sha256
	@echo "ECO 2 fill check, GDS and netlist, $(1) -> $$@"
	@$$(call eco2_stage,$(1),6_finish,$$(call eco2_env,$(1)) $(LAYOUT_RUN) flow/finish.tcl)
	@$$(call eco2_stage,$(1),6_gds,klayout -b -r flow/merge_gds.py \
	    -rd def=$(ECO2)/$(1)/6_final.def -rd gds=$$@ -rd kit=$(KIT_LIB) -rd flow_home=$(FLOW_HOME))
$(ECO2)/$(1)/6_final.odb $(ECO2)/$(1)/6_final.def $(ECO2)/$(1)/6_final.v: $(ECO2)/$(1)/6_final.gds
$(ECO2)/$(1)/used_spares.tsv $(ECO2)/$(1)/patch_logic.json: $(ECO2)/$(1)/patch.tcl

$(ECO2)/$(1)/stamps/views.sha256: STAMP_INPUTS = $(VIEWS_INPUTS)
$(ECO2)/$(1)/stamps/views.sha256: STAMP_TOOLS  = $(LAYOUT_VERSION) threads $(THREADS)

eco2-$(1)-views: $(ECO2)/$(1)/views/$(VIEW_CELL)_pins.tsv
$(ECO2)/$(1)/views/$(VIEW_CELL)_pins.tsv: $(ECO2)/$(1)/6_final.gds $(ECO2)/$(1)/stamps/views.sha256
	@mkdir -p $(ECO2)/$(1)/views
	@grep -v -e '^ *set_driving_cell' -e '^ *set_timing_derate' $(FUNC_SDC) > $(ECO2)/$(1)/views_input.sdc
	@for corner in $(VIEW_CORNERS); do \
	    echo "ECO 2 views, $(1), $$$$corner"; \
	    $$(call eco2_stage,$(1),8_views_$$$$corner,$$(call eco2_env,$(1)) CORNERS=$$$$corner \
	        VIEW_SDC=$(ECO2)/$(1)/views_input.sdc $(LAYOUT_RUN) flow/views.tcl) || exit 1; \
	done
	@for mode in $(VIEW_MODES); do \
	    echo "ECO 2 views, $(1), $$$$mode"; \
	    $$(call eco2_stage,$(1),8_views_$$$$mode,$$(call eco2_env,$(1)) CORNERS="$(VIEW_CORNERS)" HANDOFF_MODE=$$$$mode \
	        HANDOFF_REVISION="ECO 2 $(1)" $(LAYOUT_RUN) flow/handoff.tcl) || exit 1; \
	done
	@$$(call eco2_stage,$(1),8_views,$$(call eco2_env,$(1)) VIEW_SHARED=1 VIEW_SDC=$(ECO2)/$(1)/views_input.sdc \
	    $(LAYOUT_RUN) flow/views.tcl)
	@ls $(subst $(VIEWS),$(ECO2)/$(1)/views,$(VIEW_FILES)) > /dev/null
	@echo "ECO 2 views -> $(ECO2)/$(1)/views"
endef

$(foreach revision,$(ECO2_REVISIONS),$(eval $(call eco2_revision,$(revision))))

# --------------------------------------------------------------------------
# Frozen targets and sign-off inputs
# --------------------------------------------------------------------------

# The frozen table and goals of each revision are written from its patch
# and route into signoff/ by eco2-targets, and committed. make signoff
# checks that the rebuilt patch still gives the committed files.
.PHONY: eco2-targets eco2-targets-check eco2-power-sources

# eco2_targets(revision, output file)
eco2_targets = python3 scripts/eco2_targets.py --revision $(1) --used $(ECO2)/$(1)/used_spares.tsv \
               --nets $(ECO2)/$(1)/nets.txt --unloaded $(ECO2)/$(1)/unloaded.txt \
               --released $(ECO2)/$(1)/eco2_released.txt --output $(2)

eco2-targets: $(foreach revision,$(ECO2_REVISIONS),$(ECO2)/$(revision)/7_eco.odb)
	$(foreach revision,$(ECO2_REVISIONS),$(call eco2_targets,$(revision),signoff/eco2_$(revision).toml) &&) true

eco2-targets-check: $(foreach revision,$(ECO2_REVISIONS),$(ECO2)/$(revision)/7_eco.odb)
	@status=0; for revision in $(ECO2_REVISIONS); do \
	    $(call eco2_targets,$$revision,$(ECO2)/$$revision/eco2_$$revision.toml) || status=1; \
	    cmp -s $(ECO2)/$$revision/eco2_$$revision.toml signoff/eco2_$$revision.toml \
	        || { echo "eco2-targets-check: signoff/eco2_$$revision.toml differs from the patch's targets"; status=1; }; \
	done; exit $$status

eco2-power-sources: $(foreach revision,$(ECO2_REVISIONS),$(ECO2)/$(revision)/6_final.def)
	$(foreach revision,$(ECO2_REVISIONS),python3 scripts/power_sources.py $(ECO2)/$(revision)/6_final.def \
	    signoff/eco2_$(revision).power.toml &&) true

# --------------------------------------------------------------------------
# Own checks of the ECO 2 revisions
# --------------------------------------------------------------------------

# The spare and scan checks hold each used spare to the nets that the
# revision's used-spare list gives, and keep ECO 1's rules for the rest.
ECO2_OWN_CHECKS := eco2-xcheck eco2-scan-shift eco2-floorplan eco2-spares eco2-equiv eco2-equiv-revisions \
               eco2-mutant-proof eco2-check-pins eco2-views-check eco2-clock-report eco2-liberty-copies eco2-paths
.PHONY: eco2-own-checks $(ECO2_OWN_CHECKS)

eco2-own-checks:
	@status=0; for check in $(ECO2_OWN_CHECKS); do \
	    ( $(call timed,bonito $$check,$(MAKE) --no-print-directory $$check) ) || status=1; \
	done; exit $$status

eco2-xcheck: eco2-sources
	env XCHECK_DIR=$(ECO2)/xcheck XCHECK_RTL_LIST=$(ECO2_SRC)/files.f \
	    XCHECK_TB=$(ECO2_SRC)/tb/bonito_xcheck_tb.sv tools/run_xcheck.sh

eco2-scan-shift:
	@status=0; for revision in $(ECO2_REVISIONS); do \
	    env SCAN_DIR=$(ECO2)/$$revision/scan CHECK_USED_SPARES=$(ECO2)/$$revision/used_spares.tsv \
	        tools/run_scan_shift.sh $(ECO2)/$$revision/6_final.v || status=1; \
	done; exit $$status

eco2-floorplan:
	env CHECK_DEF=$(ECO2)/base/6_final.def CHECK_FLOORPLAN_REPORT=build/bonito/base/reports/floorplan.rpt \
	    CHECK_USED_SPARES=$(ECO2)/base/used_spares.tsv openroad -no_splash -exit scripts/check_floorplan.tcl
	env CHECK_DEF=$(ECO2)/reduced/6_final.def CHECK_BASE_DEF=$(ECO2)/base/6_final.def \
	    CHECK_USED_SPARES=$(ECO2)/reduced/used_spares.tsv openroad -no_splash -exit scripts/check_floorplan.tcl

# The spares that remain are counted with their largest distance to the
# rows, held to 600 um as in ECO 1.
eco2-spares:
	@status=0; for revision in $(ECO2_REVISIONS); do \
	    python3 scripts/spare_cells.py $(ECO2)/$$revision/6_final.def --expected tests/cases/eco1/spare_cells.tsv \
	        --max-distance 600 --used $(ECO2)/$$revision/used_spares.tsv \
	        --report $(ECO2)/$$revision/spare_cells.txt || status=1; \
	    env CHECK_ODB=$(ECO2)/$$revision/6_final.odb CHECK_SPARES=tests/cases/eco1/spare_cells.tsv \
	        CHECK_USED_SPARES=$(ECO2)/$$revision/used_spares.tsv $(LAYOUT_RUN) scripts/check_dont_touch.tcl || status=1; \
	done; exit $$status

# Against each other, and against the pins of release 1.3
eco2-check-pins:
	python3 scripts/compare_pins.py $(ECO2)/base/6_final.def $(ECO2)/reduced/6_final.def
	python3 scripts/compare_pins.py $(ECO2)/base/start.def $(ECO2)/base/6_final.def
	python3 scripts/compare_pins.py $(ECO2)/reduced/start.def $(ECO2)/reduced/6_final.def

eco2-views-check:
	$(call check_views,$(ECO2)/base,$(SIGNOFF_OUT)/bonito-eco2-base)
	$(call check_views,$(ECO2)/reduced,$(SIGNOFF_OUT)/bonito-eco2-reduced)

eco2-clock-report:
	@status=0; for revision in $(ECO2_REVISIONS); do \
	    env CLOCK_DEF=$(ECO2)/$$revision/6_final.def CLOCK_DIR=$(ECO2)/$$revision/clock_report THREADS=$(THREADS) \
	        openroad -no_splash -exit scripts/clock_report.tcl || status=1; \
	done; exit $$status

eco2-liberty-copies:
	$(call liberty_copies,$(ECO2)/base,$(SIGNOFF_OUT)/bonito-eco2-base)
	$(call liberty_copies,$(ECO2)/reduced,$(SIGNOFF_OUT)/bonito-eco2-reduced)

# Worst slack of the paths that ECO 2 makes, in both modes at both
# corners, with the sign-off's copy of the cell Liberty and its extraction
eco2-paths:
	@status=0; for revision in $(ECO2_REVISIONS); do \
	    rm -rf $(ECO2)/$$revision/eco2_paths && mkdir -p $(ECO2)/$$revision/eco2_paths; \
	    flop=$$(awk -F'\t' '$$2 ~ /dfrbpq/ {print $$1; exit}' $(ECO2)/$$revision/used_spares.tsv); \
	    for mode in func shift; do for entry in $(LIBERTY_SPEFS); do \
	        corner=$${entry%%:*}; name=$$mode.$$corner; \
	        env LIBERTY_LAYOUT=$(ECO2)/$$revision LIBERTY_SPEF=$(SIGNOFF_OUT)/bonito-eco2-$$revision/parasitics/$${entry#*:}.spef \
	            LIBERTY_MODE=$$mode LIBERTY_CORNER=$$corner LIBERTY_COPY=platform \
	            LIBERTY_FIGURES=$(ECO2)/$$revision/eco2_paths/$$name.worst.tsv \
	            LIBERTY_ECO2_PATHS=$(ECO2)/$$revision/eco2_paths/$$name.tsv LIBERTY_ECO2_FLOP=$$flop \
	            LIBERTY_ECO2_USED=$(ECO2)/$$revision/used_spares.tsv \
	            LIBERTY_CONFIG_HOLD=$(ECO2)/$$revision/eco2_paths/$$name.config \
	            openroad -no_splash -exit scripts/liberty_copies.tcl > $(ECO2)/$$revision/eco2_paths/$$name.log 2>&1 \
	            || { echo "eco2-paths: $$revision $$name failed"; status=1; }; \
	    done; done; \
	    echo "$$revision"; for file in $(ECO2)/$$revision/eco2_paths/*.tsv; do \
	        case $$file in *.worst.tsv) ;; *) cat $$file ;; esac; \
	    done | sort | column -t -s '	'; \
	    cat $(ECO2)/$$revision/eco2_paths/*.config | sort | column -t -s '	'; \
	done; exit $$status
-include tools/eco2.mk

# --------------------------------------------------------------------------
# Parts of make signoff
# --------------------------------------------------------------------------

# The release 1.3 layouts are rebuilt and checked against R19's sha256
# before ECO 2 starts on them.
.PHONY: eco2-layout eco2-signoff-base eco2-signoff-reduced

eco2-layout:
	@$(call timed,bonito release-1.2-layouts,$(MAKE) --no-print-directory finish reduced-finish)
	@$(call timed,bonito eco1-layouts,$(MAKE) --no-print-directory eco1-start-check eco1 eco1-targets-check)
	@$(call timed,bonito eco2-layouts,$(MAKE) --no-print-directory eco2-start-check eco2 eco2-base-views \
	    eco2-reduced-views eco2-power-sources eco2-targets-check)

eco2-signoff-base:
	@$(call timed,bonito eco2-base-signoff,signoff run signoff/bonito_eco2.toml -D variant=base -j $(SIGNOFF_CORES) \
	    $(SIGNOFF_FLAGS))

eco2-signoff-reduced:
	@$(call timed,bonito eco2-reduced-signoff,signoff run signoff/bonito_eco2.toml -D variant=reduced \
	    -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS))

# The committed record of the spares used: each pin's net with its routed
# length, the worst slacks through the spare, and a picture
.PHONY: eco2-report
eco2-report:
	$(foreach revision,$(ECO2_REVISIONS),python3 scripts/eco2_report.py $(ECO2)/$(revision)/6_final.def \
	    $(ECO2)/$(revision)/used_spares.tsv $(ECO2)/$(revision)/eco2_paths $(ECO1)/$(revision)/spares.tsv \
	    runs/eco2_$(revision)_spares.tsv runs/eco2_$(revision).png &&) true
