# ==========================================================================
# eco3.mk
# ECO 3 in metal only on the spare cells of the ECO 2 layouts
# ==========================================================================

# ECO 3's source is ECO 2's patched copy with the patches of eco/eco3/
# applied on top, remade when a source or a patch changes.
ECO3       := build/bonito/eco3
ECO3_SRC   := $(ECO3)/src
ECO3_PATCH := $(sort $(wildcard eco/eco3/*.patch))
ECO3_TREES := $(ECO2_TREES) $(ECO3_PATCH)

.PHONY: eco3-sources

eco3-sources: $(ECO3_SRC)/applied
$(ECO3_SRC)/applied: $(ECO2_SRC)/applied $(ECO3)/stamps/sources.sha256
	@rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	@cd $(ECO2_SRC) && cp --parents $(filter-out $(ECO1_PATCH),$(ECO1_TREES)) $(CURDIR)/$(ECO3_SRC)/
	@for patch in $(ECO3_PATCH); do \
	    patch -s -p1 -d $(ECO3_SRC) < $$patch || { echo "eco3-sources: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO3_SRC) -name '*.orig' -delete
	@sed -e "s#^rtl/#$(ECO3_SRC)/rtl/#" rtl/files.f > $(ECO3_SRC)/files.f
	@echo "$(ECO3_PATCH)" > $@
	@echo "ECO 3 sources -> $(ECO3_SRC)"

$(ECO3)/stamps/sources.sha256: STAMP_INPUTS = $(ECO3_TREES)
$(ECO3)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAMP_INPUTS); echo "$(STAMP_TOOLS)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# --------------------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------------------

# The netlist is the sign-off's synthesized netlist of ECO 3 and the
# source of the netlist difference that the patch maps onto spare cells.
ECO3_RTL_PATCHES := eco/rtl.patch eco/eco2/rtl.patch eco/eco3/derotator.patch eco/eco3/rtl.patch

.PHONY: eco3-synth
eco3-synth: $(ECO3)/1_synth.v

$(ECO3)/stamps/synth.sha256: STAMP_INPUTS = $(RTL_LIST) $(RTL_FILES) $(ECO3_RTL_PATCHES) $(FUNC_SDC) $(SYNTH_SCRIPT) \
                                            tools/tools.mk
$(ECO3)/stamps/synth.sha256: STAMP_TOOLS  = $(SYNTH_VERSION) threads $(THREADS)

$(ECO3)/1_synth.v: BUILD = $(ECO3)
$(ECO3)/1_synth.v: RTL_LIST = $(ECO3_SRC)/files.f
$(ECO3)/1_synth.v: $(ECO3)/stamps/synth.sha256 | $(ECO3_SRC)/applied
	@echo "synthesis of ECO 3 -> $@"
	@mkdir -p $(ECO3)/logs
	@$(SYNTH_RUN) > $(ECO3)/logs/1_synth.log 2>&1 || { tail -25 $(ECO3)/logs/1_synth.log; exit 1; }

# --------------------------------------------------------------------------
# Model and bench of the patched sources
# --------------------------------------------------------------------------

.PHONY: eco3-bench eco3-model-test

eco3-model-test: eco3-sources
	python3 -m unittest discover -s $(ECO3_SRC)/model

eco3-bench: eco3-sources eco3-model-test
	signoff run signoff/bonito_eco3.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bonito-eco3-bench

# --------------------------------------------------------------------------
# ECO on the routed layouts
# --------------------------------------------------------------------------

# Each revision's release 1.4 final DEF is the start, checked against the
# released sha256 before anything is built on it. The spares that ECO 2
# left free are the patch's stock, and the used-spare list of each
# revision holds ECO 2's spares and ECO 3's. No cell is added, removed or
# moved.
ECO3_REVISIONS := base reduced
ECO3_PATCH_ARGS = --new-netlist $(ECO3)/1_synth.v \
                  --liberty $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  --lef $(ECO1_KIT_LEF)/sg13g2_tech.lef --lef $(ECO1_KIT_LEF)/sg13g2_stdcell.lef \
                  $(foreach sram,256x16 512x32 512x64,--lef $(KIT_LIB)/sg13g2_sram/lef/RM_IHPSG13_1P_$(sram)_c2_bm_bist.lef) \
                  --prefix eco3_ --choices-per-size --or-in u_back.u_derot.pass_active_q:u_back.u_derot.u_gate.u_cell/GATE
ECO3_SCRIPTS   := $(ECO2_SCRIPTS)
ECO3_LAYOUT    := $(ECO2_LAYOUT)

# eco3_env(revision): settings of a layout stage in that revision's folder
eco3_env = env RESULTS_DIR=$(ECO3)/$(1) REPORTS_DIR=$(ECO3)/$(1)/reports STATUS_FILE=$(ECO3)/$(1)/reports/flow_status.txt \
           PDN_SUMMARY=$(ECO3)/$(1)/reports/pdn_summary.txt ECO_START_DEF=$(ECO3)/$(1)/start.def \
           ECO_PATCH_TCL=$(ECO3)/$(1)/patch.tcl ECO_SPARE_TCL=$(ECO1)/$(1)/spares.tcl ECO_NETS=$(ECO3)/$(1)/nets.txt \
           ECO_UNLOADED=$(ECO3)/$(1)/unloaded.txt ECO_NET_PREFIX=eco3_ FLOW_HOOKS=tools/eco2_hooks

# eco3_stage(revision, log, command): runs a stage into its log
eco3_stage = mkdir -p $(ECO3)/$(1)/logs $(ECO3)/$(1)/reports && \
             { $(3) > $(ECO3)/$(1)/logs/$(2).log 2>&1 || { tail -25 $(ECO3)/$(1)/logs/$(2).log; exit 1; }; }

.PHONY: eco3 eco3-start-check $(addprefix eco3-,$(ECO3_REVISIONS))

eco3: $(addprefix eco3-,$(ECO3_REVISIONS))

eco3-start-check:
	@sha256sum -c --quiet tests/cases/bonito_release_1.4.sha256 \
	    || { echo "eco3: the rebuilt release 1.4 layouts differ from R21"; exit 1; }

define eco3_revision
eco3-$(1): $(ECO3)/$(1)/6_final.gds

$(ECO3)/$(1)/stamps/start.sha256:  STAMP_INPUTS = $(ECO2)/$(1)/6_final.def $(ECO2)/$(1)/used_spares.tsv \
                                                  $(ECO2)/$(1)/patch_report.tsv tests/cases/bonito_release_1.4.sha256 \
                                                  tests/cases/eco1/spare_cells.tsv
$(ECO3)/$(1)/stamps/patch.sha256:  STAMP_INPUTS = $(ECO3_SCRIPTS)
$(ECO3)/$(1)/stamps/layout.sha256: STAMP_INPUTS = $(ECO3_LAYOUT)
$(ECO3)/$(1)/stamps/layout.sha256: STAMP_TOOLS  = $(LAYOUT_VERSION) threads $(THREADS)
$(ECO3)/$(1)/stamps/finish.sha256: STAMP_INPUTS = $(FINISH_INPUTS)
$(ECO3)/$(1)/stamps/finish.sha256: STAMP_TOOLS  = $(LAYOUT_VERSION) threads $(THREADS)

$(ECO3)/$(1)/stamps/%.sha256: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(STAMP_INPUTS); echo "$$(STAMP_TOOLS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

# The start, the spares that ECO 2 left free in it, and the register
# that ECO 2 put on a spare flop with its name in the RTL
$(ECO3)/$(1)/start.def: $(ECO3)/$(1)/stamps/start.sha256
	@$(MAKE) --no-print-directory eco3-start-check
	@mkdir -p $$(@D)
	cp $(ECO2)/$(1)/6_final.def $$@
	awk -F'\t' 'NR == FNR {if (FNR > 1) used[$$$$1] = 1; next} !($$$$1 in used)' $(ECO2)/$(1)/used_spares.tsv \
	    tests/cases/eco1/spare_cells.tsv > $(ECO3)/$(1)/free_spares.tsv
	awk -F'\t' '$$$$2 == "flop" && sub(/^new register /, "", $$$$9) {print $$$$3 "\t" $$$$9}' \
	    $(ECO2)/$(1)/patch_report.tsv > $(ECO3)/$(1)/renamed.tsv
	test -s $(ECO3)/$(1)/renamed.tsv
	awk -F'\t' '$$$$1 !~ /^(#|gate$$$$|reconnected$$$$)/ {n = split($$$$8, pins, " "); \
	    for (i = 1; i <= n; i++) {sub(/^[^=]*=/, "", pins[i]); print pins[i]}}' $(ECO2)/$(1)/patch_report.tsv \
	    | sort -u > $(ECO3)/$(1)/eco2_leaves.txt
	test -s $(ECO3)/$(1)/eco2_leaves.txt
	awk -F'\t' 'index($$$$9, "fan-in of u_reg_file.read_data_q[8]") == 1 {print $$$$3}' $(ECO2)/$(1)/patch_report.tsv \
	    > $(ECO3)/$(1)/reused_spares.txt
	test -s $(ECO3)/$(1)/reused_spares.txt

$(ECO3)/$(1)/patch.tcl: $(ECO3)/$(1)/start.def $(ECO3)/1_synth.v $(ECO3)/$(1)/stamps/patch.sha256 $(if $(filter reduced,$(1)),$(ECO3)/base/used_spares.tsv $(ECO3)/base/patch_logic.json)
	@echo "ECO 3 patch, $(1) -> $$@"
	@$$(call eco3_stage,$(1),eco3_patch,python3 scripts/eco2_patch.py \
	    --start-def $(ECO3)/$(1)/start.def --spares $(ECO3)/$(1)/free_spares.tsv \
	    --renamed $(ECO3)/$(1)/renamed.tsv --leaves $(ECO3)/$(1)/eco2_leaves.txt \
	    --reuse $(ECO3)/$(1)/reused_spares.txt $(ECO3_PATCH_ARGS) \
	    --tcl $$@ --nets $(ECO3)/$(1)/nets.txt --unloaded $(ECO3)/$(1)/unloaded.txt \
	    --used $(ECO3)/$(1)/eco3_spares.tsv \
	    --report $(ECO3)/$(1)/patch_report.tsv --clock-report $(ECO3)/$(1)/clock_choice.tsv \
	    --logic $(ECO3)/$(1)/patch_logic.json \
	    $(if $(filter reduced,$(1)),--prefer $(ECO3)/base/eco3_spares.tsv --replay $(ECO3)/base/patch_logic.json \
	        --replay-def $(ECO3)/base/start.def))
	@{ awk -F'\t' 'NR == FNR {reused[$$$$1] = 1; next} !($$$$1 in reused)' $(ECO3)/$(1)/reused_spares.txt \
	       $(ECO2)/$(1)/used_spares.tsv; sed 1,2d $(ECO3)/$(1)/eco3_spares.tsv; } > $(ECO3)/$(1)/used_spares.tsv
	@grep -e '^spares used' -e '^clock:' -e '^scan: chain [0-9]' -e '^nets changed' $(ECO3)/$(1)/logs/eco3_patch.log

$(ECO3)/$(1)/7_eco.odb: $(ECO3)/$(1)/patch.tcl $(ECO3)/$(1)/stamps/layout.sha256
	@echo "ECO 3 layout, $(1) -> $$@"
	@$$(call eco3_stage,$(1),eco3_apply,$$(call eco3_env,$(1)) $(LAYOUT_RUN) flow/eco2_apply.tcl)
	@$$(call eco3_stage,$(1),eco3_route,$$(call eco3_env,$(1)) $(LAYOUT_RUN) flow/eco2_route.tcl)
	@cat $(ECO3)/$(1)/nets.txt $(ECO3)/$(1)/eco2_released.txt > $(ECO3)/$(1)/rerouted_nets.txt
	@$$(call eco3_stage,$(1),eco3_splice,python3 scripts/splice_nets.py $(ECO3)/$(1)/eco2_patched.def \
	    $(ECO3)/$(1)/eco2_scratch.def $(ECO3)/$(1)/rerouted_nets.txt $(ECO3)/$(1)/eco2_routed.def)
	@$$(call eco3_stage,$(1),eco3_join,$$(call eco3_env,$(1)) $(LAYOUT_RUN) flow/eco2_join.tcl)

$(ECO3)/$(1)/6_final.gds: $(ECO3)/$(1)/7_eco.odb $(ECO3)/$(1)/stamps/finish.sha256
	@echo "ECO 3 fill check, GDS and netlist, $(1) -> $$@"
	@$$(call eco3_stage,$(1),6_finish,$$(call eco3_env,$(1)) $(LAYOUT_RUN) flow/finish.tcl)
	@$$(call eco3_stage,$(1),6_gds,klayout -b -r flow/merge_gds.py \
	    -rd def=$(ECO3)/$(1)/6_final.def -rd gds=$$@ -rd kit=$(KIT_LIB) -rd flow_home=$(FLOW_HOME))
$(ECO3)/$(1)/6_final.odb $(ECO3)/$(1)/6_final.def $(ECO3)/$(1)/6_final.v: $(ECO3)/$(1)/6_final.gds
$(ECO3)/$(1)/used_spares.tsv $(ECO3)/$(1)/eco3_spares.tsv $(ECO3)/$(1)/patch_logic.json: $(ECO3)/$(1)/patch.tcl

$(ECO3)/$(1)/stamps/views.sha256: STAMP_INPUTS = $(VIEWS_INPUTS)
$(ECO3)/$(1)/stamps/views.sha256: STAMP_TOOLS  = $(LAYOUT_VERSION) threads $(THREADS)

eco3-$(1)-views: $(ECO3)/$(1)/views/$(VIEW_CELL)_pins.tsv
$(ECO3)/$(1)/views/$(VIEW_CELL)_pins.tsv: $(ECO3)/$(1)/6_final.gds $(ECO3)/$(1)/stamps/views.sha256
	@mkdir -p $(ECO3)/$(1)/views
	@grep -v -e '^ *set_driving_cell' -e '^ *set_timing_derate' $(FUNC_SDC) > $(ECO3)/$(1)/views_input.sdc
	@for corner in $(VIEW_CORNERS); do \
	    echo "ECO 3 views, $(1), $$$$corner"; \
	    $$(call eco3_stage,$(1),8_views_$$$$corner,$$(call eco3_env,$(1)) CORNERS=$$$$corner \
	        VIEW_SDC=$(ECO3)/$(1)/views_input.sdc $(LAYOUT_RUN) flow/views.tcl) || exit 1; \
	done
	@for mode in $(VIEW_MODES); do \
	    echo "ECO 3 views, $(1), $$$$mode"; \
	    $$(call eco3_stage,$(1),8_views_$$$$mode,$$(call eco3_env,$(1)) CORNERS="$(VIEW_CORNERS)" HANDOFF_MODE=$$$$mode \
	        HANDOFF_REVISION="ECO 3 $(1)" $(LAYOUT_RUN) flow/handoff.tcl) || exit 1; \
	done
	@$$(call eco3_stage,$(1),8_views,$$(call eco3_env,$(1)) VIEW_SHARED=1 VIEW_SDC=$(ECO3)/$(1)/views_input.sdc \
	    $(LAYOUT_RUN) flow/views.tcl)
	@ls $(subst $(VIEWS),$(ECO3)/$(1)/views,$(VIEW_FILES)) > /dev/null
	@echo "ECO 3 views -> $(ECO3)/$(1)/views"
endef

$(foreach revision,$(ECO3_REVISIONS),$(eval $(call eco3_revision,$(revision))))

# --------------------------------------------------------------------------
# Frozen targets and sign-off inputs
# --------------------------------------------------------------------------

# The frozen table and goals of each revision are written from its patch
# and route into signoff/ by eco3-targets, and committed. make signoff
# checks that the rebuilt patch still gives the committed files.
.PHONY: eco3-targets eco3-targets-check eco3-power-sources

# eco3_targets(revision, output file)
eco3_targets = python3 scripts/eco2_targets.py --eco 3 --revision $(1) --used $(ECO3)/$(1)/eco3_spares.tsv \
               --nets $(ECO3)/$(1)/nets.txt --unloaded $(ECO3)/$(1)/unloaded.txt \
               --released $(ECO3)/$(1)/eco2_released.txt --output $(2)

eco3-targets: $(foreach revision,$(ECO3_REVISIONS),$(ECO3)/$(revision)/7_eco.odb)
	$(foreach revision,$(ECO3_REVISIONS),$(call eco3_targets,$(revision),signoff/eco3_$(revision).toml) &&) true

eco3-targets-check: $(foreach revision,$(ECO3_REVISIONS),$(ECO3)/$(revision)/7_eco.odb)
	@status=0; for revision in $(ECO3_REVISIONS); do \
	    $(call eco3_targets,$$revision,$(ECO3)/$$revision/eco3_$$revision.toml) || status=1; \
	    cmp -s $(ECO3)/$$revision/eco3_$$revision.toml signoff/eco3_$$revision.toml \
	        || { echo "eco3-targets-check: signoff/eco3_$$revision.toml differs from the patch's targets"; status=1; }; \
	done; exit $$status

eco3-power-sources: $(foreach revision,$(ECO3_REVISIONS),$(ECO3)/$(revision)/6_final.def)
	$(foreach revision,$(ECO3_REVISIONS),python3 scripts/power_sources.py $(ECO3)/$(revision)/6_final.def \
	    signoff/eco3_$(revision).power.toml &&) true

# --------------------------------------------------------------------------
# Own checks of the ECO 3 revisions
# --------------------------------------------------------------------------

# The spare and scan checks hold each spare that ECO 2 or ECO 3 uses to
# the nets that the revision's used-spare list gives, and keep ECO 1's
# rules for the rest.
ECO3_OWN_CHECKS := eco3-xcheck eco3-scan-shift eco3-floorplan eco3-spares eco3-equiv eco3-equiv-revisions \
               eco3-mutant-proof eco3-check-pins eco3-views-check eco3-clock-report eco3-liberty-copies eco3-paths
.PHONY: eco3-own-checks $(ECO3_OWN_CHECKS)

eco3-own-checks:
	@status=0; for check in $(ECO3_OWN_CHECKS); do \
	    ( $(call timed,bonito $$check,$(MAKE) --no-print-directory $$check) ) || status=1; \
	done; exit $$status

eco3-xcheck: eco3-sources
	env XCHECK_DIR=$(ECO3)/xcheck XCHECK_RTL_LIST=$(ECO3_SRC)/files.f \
	    XCHECK_TB=$(ECO3_SRC)/tb/bonito_xcheck_tb.sv tools/run_xcheck.sh

eco3-scan-shift:
	@status=0; for revision in $(ECO3_REVISIONS); do \
	    env SCAN_DIR=$(ECO3)/$$revision/scan CHECK_USED_SPARES=$(ECO3)/$$revision/used_spares.tsv \
	        tools/run_scan_shift.sh $(ECO3)/$$revision/6_final.v || status=1; \
	done; exit $$status

eco3-floorplan:
	env CHECK_DEF=$(ECO3)/base/6_final.def CHECK_FLOORPLAN_REPORT=build/bonito/base/reports/floorplan.rpt \
	    CHECK_USED_SPARES=$(ECO3)/base/used_spares.tsv openroad -no_splash -exit scripts/check_floorplan.tcl
	env CHECK_DEF=$(ECO3)/reduced/6_final.def CHECK_BASE_DEF=$(ECO3)/base/6_final.def \
	    CHECK_USED_SPARES=$(ECO3)/reduced/used_spares.tsv openroad -no_splash -exit scripts/check_floorplan.tcl

# The spares that remain are counted with their largest distance to the
# rows, held to 600 um as in ECO 1.
eco3-spares:
	@status=0; for revision in $(ECO3_REVISIONS); do \
	    python3 scripts/spare_cells.py $(ECO3)/$$revision/6_final.def --expected tests/cases/eco1/spare_cells.tsv \
	        --max-distance 600 --used $(ECO3)/$$revision/used_spares.tsv \
	        --report $(ECO3)/$$revision/spare_cells.txt || status=1; \
	    env CHECK_ODB=$(ECO3)/$$revision/6_final.odb CHECK_SPARES=tests/cases/eco1/spare_cells.tsv \
	        CHECK_USED_SPARES=$(ECO3)/$$revision/used_spares.tsv $(LAYOUT_RUN) scripts/check_dont_touch.tcl || status=1; \
	done; exit $$status

# Against each other, and against the pins of release 1.4
eco3-check-pins:
	python3 scripts/compare_pins.py $(ECO3)/base/6_final.def $(ECO3)/reduced/6_final.def
	python3 scripts/compare_pins.py $(ECO3)/base/start.def $(ECO3)/base/6_final.def
	python3 scripts/compare_pins.py $(ECO3)/reduced/start.def $(ECO3)/reduced/6_final.def

eco3-views-check:
	$(call check_views,$(ECO3)/base,$(SIGNOFF_OUT)/bonito-eco3-base)
	$(call check_views,$(ECO3)/reduced,$(SIGNOFF_OUT)/bonito-eco3-reduced)

eco3-clock-report:
	@status=0; for revision in $(ECO3_REVISIONS); do \
	    env CLOCK_DEF=$(ECO3)/$$revision/6_final.def CLOCK_DIR=$(ECO3)/$$revision/clock_report THREADS=$(THREADS) \
	        openroad -no_splash -exit scripts/clock_report.tcl || status=1; \
	done; exit $$status

eco3-liberty-copies:
	$(call liberty_copies,$(ECO3)/base,$(SIGNOFF_OUT)/bonito-eco3-base)
	$(call liberty_copies,$(ECO3)/reduced,$(SIGNOFF_OUT)/bonito-eco3-reduced)

# Worst slack through each spare that ECO 2 or ECO 3 uses, in both modes at
# both corners, with the sign-off's copy of the cell Liberty and its
# extraction
eco3-paths:
	@status=0; for revision in $(ECO3_REVISIONS); do \
	    rm -rf $(ECO3)/$$revision/eco3_paths && mkdir -p $(ECO3)/$$revision/eco3_paths; \
	    for mode in func shift; do for entry in $(LIBERTY_SPEFS); do \
	        corner=$${entry%%:*}; name=$$mode.$$corner; \
	        env LIBERTY_LAYOUT=$(ECO3)/$$revision LIBERTY_SPEF=$(SIGNOFF_OUT)/bonito-eco3-$$revision/parasitics/$${entry#*:}.spef \
	            LIBERTY_MODE=$$mode LIBERTY_CORNER=$$corner LIBERTY_COPY=platform \
	            LIBERTY_FIGURES=$(ECO3)/$$revision/eco3_paths/$$name.worst.tsv \
	            LIBERTY_SPARE_SLACKS=$(ECO3)/$$revision/eco3_paths/$$name.tsv \
	            LIBERTY_SPARES_USED=$(ECO3)/$$revision/used_spares.tsv \
	            openroad -no_splash -exit scripts/liberty_copies.tcl > $(ECO3)/$$revision/eco3_paths/$$name.log 2>&1 \
	            || { echo "eco3-paths: $$revision $$name failed"; status=1; }; \
	    done; done; \
	    echo "$$revision"; for file in $(ECO3)/$$revision/eco3_paths/*.tsv; do \
	        case $$file in *.worst.tsv) ;; *) cat $$file ;; esac; \
	    done | sort | column -t -s '	'; \
	done; exit $$status
-include tools/eco3.mk

# --------------------------------------------------------------------------
# Parts of make signoff
# --------------------------------------------------------------------------

# The release 1.4 layouts are rebuilt and checked against R21's sha256
# before ECO 3 starts on them.
.PHONY: eco3-layout eco3-signoff-base eco3-signoff-reduced

eco3-layout: eco2-layout
	@$(call timed,bonito eco3-layouts,$(MAKE) --no-print-directory eco3-start-check eco3 eco3-base-views \
	    eco3-reduced-views eco3-power-sources eco3-targets-check)

eco3-signoff-base:
	@$(call timed,bonito eco3-base-signoff,signoff run signoff/bonito_eco3.toml -D variant=base -j $(SIGNOFF_CORES) \
	    $(SIGNOFF_FLAGS))

eco3-signoff-reduced:
	@$(call timed,bonito eco3-reduced-signoff,signoff run signoff/bonito_eco3.toml -D variant=reduced \
	    -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS))

# The committed record of the spares that ECO 2 and ECO 3 use, with the
# slacks of make eco3-paths, and the pictures
.PHONY: eco3-report
eco3-report:
	@for revision in $(ECO3_REVISIONS); do \
	    rm -rf $(ECO3)/$$revision/eco3_report && mkdir -p $(ECO3)/$$revision/eco3_report; \
	    for file in $(ECO3)/$$revision/eco3_paths/*.tsv; do \
	        case $$file in *.worst.tsv) continue ;; esac; \
	        cut -f1-5 $$file > $(ECO3)/$$revision/eco3_report/$$(basename $$file).spares; \
	    done; \
	    python3 scripts/eco2_report.py $(ECO3)/$$revision/6_final.def $(ECO3)/$$revision/used_spares.tsv \
	        $(ECO3)/$$revision/eco3_report $(ECO1)/$$revision/spares.tsv runs/eco3_$${revision}_spares.tsv \
	        runs/eco3_$$revision.png || exit 1; \
	done
