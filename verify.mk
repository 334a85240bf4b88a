# ==========================================================================
# verify.mk
# Verification, CI and sign-off targets
# ==========================================================================

export FLOW_HOME ?= /opt/orfs/flow

SIGNOFF_CONFIG := signoff/$(BLOCK).toml
SIGNOFF_OUT    := build/signoff

.PHONY: ci model-test bench early signoff signoff-base-layout signoff-reduced-layout signoff-base signoff-reduced power-sources \
        own-checks reduced-own-checks xcheck scan-chains scan-shift reduced-scan-shift clock-report reduced-clock-report \
        final-floorplan reduced-floorplan compare-layouts liberty-copies reduced-liberty-copies

# --------------------------------------------------------------------------
# Model and testbench
# --------------------------------------------------------------------------

model-test:
	python3 -m unittest discover -s model

bench: $(RTL_LIST)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$(BLOCK)-bench

# --------------------------------------------------------------------------
# Constraints on the placed design
# --------------------------------------------------------------------------

early: $(BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# CI takes both blocks through the same list, and ECO 3's patched sources
# through the bench, coverage and mutant checks and a proof of their
# synthesized netlist. The function checks of ECO 1 and ECO 2 and the
# ECOs' routed stages run in make signoff, which keeps CI near 20 minutes. The two
# placements run side by side, each at its block's pinned thread count,
# and the 40-gate block's synthesized netlist and placed DEF must equal
# those of release 1.1.
ci: model-test
	$(MAKE) --no-print-directory BLOCK=bonito bench
	$(MAKE) --no-print-directory BLOCK=bonito48 bench
	$(MAKE) --no-print-directory BLOCK=bonito eco3-bench eco3-synth-equiv
	$(MAKE) --no-print-directory -j 2 ci-flow-bonito ci-flow-bonito48
	$(MAKE) --no-print-directory release-1.1-hashes
	$(MAKE) --no-print-directory BLOCK=bonito scan-chains equiv early
	$(MAKE) --no-print-directory BLOCK=bonito48 scan-chains equiv early

.PHONY: ci-flow-bonito ci-flow-bonito48 release-1.1-hashes
ci-flow-bonito ci-flow-bonito48: ci-flow-%:
	$(MAKE) --no-print-directory BLOCK=$* ci-flow > build/ci_flow_$*.log 2>&1 || { tail -30 build/ci_flow_$*.log; exit 1; }
	@tail -3 build/ci_flow_$*.log

# sha256 of release 1.1's synthesized netlist and placed DEF, from its
# release build
release-1.1-hashes:
	$(MAKE) --no-print-directory BLOCK=bonito place
	sha256sum -c tests/cases/bonito_release_1.1.sha256

# --------------------------------------------------------------------------
# Sign-off of both revisions
# --------------------------------------------------------------------------

# make signoff rebuilds the 40-gate block's release 1.2 layouts, checks
# them against the released sha256, applies ECO 1 and ECO 2 and checks
# their results against the sha256 of releases 1.3 and 1.4, applies ECO 3
# to both revisions and lays out the derivative. It runs the whole
# sign-off on the two ECO 3 revisions and the derivative's two, two at a
# time, then every own check of those four layouts and the function
# checks of ECO 1 and ECO 2, which CI leaves out.
# One failing part fails the target, but
# every part still runs. SIGNOFF_FLAGS passes --record or --release to
# every sign-off run. The wall time of each part goes to
# build/signoff_times.txt.
SIGNOFF_FLAGS ?=
TIMES := build/signoff_times.txt

# Two sign-offs run side by side, each on 7 of the machine's 15 cores.
SIGNOFF_CORES := 7

# timed(label, command): runs a command and appends its wall time
timed = start=$$(date +%s); $(2); status=$$?; \
        echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" >> $(TIMES); exit $$status

signoff:
	@mkdir -p build && echo "make signoff $$(date -u +%FT%TZ) $$(git rev-parse --short HEAD 2>/dev/null)" > $(TIMES)
	@status=0; \
	$(MAKE) --no-print-directory BLOCK=bonito eco3-layout || status=1; \
	for part in signoff-base-layout signoff-reduced-layout; do \
	    $(MAKE) --no-print-directory BLOCK=bonito48 $$part || status=1; \
	done; \
	$(MAKE) --no-print-directory -j 2 signoff-pair-eco3 || status=1; \
	$(MAKE) --no-print-directory -j 2 signoff-pair-bonito48 || status=1; \
	$(MAKE) --no-print-directory BLOCK=bonito eco3-own-checks || status=1; \
	$(MAKE) --no-print-directory BLOCK=bonito eco1-function eco2-function || status=1; \
	$(MAKE) --no-print-directory BLOCK=bonito deadline-sweep || status=1; \
	for part in own-checks reduced-own-checks; do \
	    $(MAKE) --no-print-directory BLOCK=bonito48 $$part || status=1; \
	done; \
	$(MAKE) --no-print-directory checkout-unchanged || status=1; \
	cat $(TIMES); \
	if [ $$status -ne 0 ]; then echo "make signoff: a part failed"; exit 1; fi

# The bench, coverage and mutant checks of ECO 1 and ECO 2 and the proofs
# of their synthesized netlists, which CI no longer runs
.PHONY: eco1-function eco2-function
eco1-function:
	@$(call timed,bonito eco1-function,$(MAKE) --no-print-directory eco1-bench eco1-synth-equiv)

eco2-function:
	@$(call timed,bonito eco2-function,$(MAKE) --no-print-directory eco2-cases-check eco2-bench eco2-synth-equiv)

# The overrun deadline sweep alone must fail on the derotator as it was
# before ECO 3, in ECO 2's sources and in rtl/ at 48 gates, and pass on
# the repaired sources of both blocks.
DEADLINE := build/deadline
.PHONY: deadline-sweep deadline-runs
deadline-sweep:
	@$(call timed,bonito deadline-sweep,$(MAKE) --no-print-directory deadline-runs)

deadline-runs: eco2-sources eco3-sources
	@$(MAKE) --no-print-directory BLOCK=bonito48 build/bonito48/src/files.f
	@status=0; \
	python3 scripts/deadline_before.py --config signoff/bonito_eco2.toml --design designs/bonito_eco2.json \
	    --gates 40 --out $(DEADLINE)/eco2 || status=1; \
	python3 scripts/deadline_before.py --config signoff/bonito48.toml --design designs/bonito48.json \
	    --sources build/bonito48/src/rtl/=rtl/ --gates 48 --out $(DEADLINE)/rtl48 || status=1; \
	python3 scripts/deadline_before.py --config signoff/bonito_eco3.toml --design designs/bonito_eco3.json \
	    --gates 40 --expect pass --out $(DEADLINE)/eco3 || status=1; \
	python3 scripts/deadline_before.py --config signoff/bonito48.toml --design designs/bonito48.json \
	    --gates 48 --expect pass --out $(DEADLINE)/bonito48 || status=1; \
	exit $$status

# The sign-offs of the two revisions of a block run side by side, each
# into its own folder and log, so that their lines do not mix.
.PHONY: signoff-pair-eco3 signoff-pair-bonito48 signoff-part-eco3-base signoff-part-eco3-reduced \
        signoff-part-bonito48-base signoff-part-bonito48-reduced
signoff-pair-eco3: signoff-part-eco3-base signoff-part-eco3-reduced
signoff-pair-bonito48: signoff-part-bonito48-base signoff-part-bonito48-reduced

signoff-part-eco3-base signoff-part-eco3-reduced: signoff-part-eco3-%:
	@mkdir -p build/signoff_logs
	@$(MAKE) --no-print-directory BLOCK=bonito eco3-signoff-$* > build/signoff_logs/eco3-$*.log 2>&1; \
	    status=$$?; grep -e '^SIGNOFF' -e '^FAIL' -e '^ERROR' build/signoff_logs/eco3-$*.log; exit $$status

signoff-part-bonito48-base signoff-part-bonito48-reduced: signoff-part-bonito48-%:
	@mkdir -p build/signoff_logs
	@$(MAKE) --no-print-directory BLOCK=bonito48 signoff-$* > build/signoff_logs/bonito48-$*.log 2>&1; \
	    status=$$?; grep -e '^SIGNOFF' -e '^FAIL' -e '^ERROR' build/signoff_logs/bonito48-$*.log; exit $$status

# No target may write a committed file, so that one block's files never
# overwrite the other's and a clean checkout stays clean.
.PHONY: checkout-unchanged
checkout-unchanged:
	@git rev-parse --is-inside-work-tree > /dev/null 2>&1 || { echo "checkout-unchanged: not a git checkout"; exit 1; }
	@changed=$$(git status --porcelain --untracked-files=no); \
	if [ -n "$$changed" ]; then echo "checkout-unchanged: committed files changed:"; echo "$$changed"; exit 1; fi; \
	echo "checkout-unchanged: no committed file changed"

signoff-base-layout:
	@$(call timed,$(BLOCK) base-layout,$(MAKE) --no-print-directory finish views power-sources)

signoff-reduced-layout:
	@$(call timed,$(BLOCK) reduced-layout,$(MAKE) --no-print-directory reduced-views reduced-base-final reduced-base-place reduced-power-sources)

signoff-base:
	@$(call timed,$(BLOCK) base-signoff,signoff run $(SIGNOFF_CONFIG) -D variant=base -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS))

signoff-reduced:
	@$(call timed,$(BLOCK) reduced-signoff,signoff run $(SIGNOFF_CONFIG) -D variant=reduced -j $(SIGNOFF_CORES) \
	    $(SIGNOFF_FLAGS))

# feed points of the IR-drop analysis, from the revision's TopMetal1 straps
power-sources: $(BUILD)/6_final.def
	python3 scripts/power_sources.py $(BUILD)/6_final.def signoff/$(FILE_PREFIX)$(REVISION).power.toml

# --------------------------------------------------------------------------
# Own checks
# --------------------------------------------------------------------------

# Each revision's checks all run, and any failure fails the list.
BASE_CHECKS    := xcheck scan-shift final-floorplan equiv-final mutant-proof views-check clock-report \
                  liberty-copies
REDUCED_CHECKS := reduced-scan-shift reduced-floorplan reduced-check-pins reduced-equiv equiv-revisions \
                  reduced-views-check reduced-clock-report reduced-liberty-copies

own-checks:
	@status=0; for check in $(BASE_CHECKS); do \
	    ( $(call timed,$(BLOCK) base-$$check,$(MAKE) --no-print-directory $$check) ) || status=1; \
	done; exit $$status

reduced-own-checks:
	@status=0; for check in $(REDUCED_CHECKS); do \
	    ( $(call timed,$(BLOCK) $$check,$(MAKE) --no-print-directory $$check) ) || status=1; \
	done; exit $$status

xcheck:
	env XCHECK_DIR=$(BUILD)/xcheck tools/run_xcheck.sh

scan-chains: $(BUILD)/3_place.v
	python3 scripts/scan_chains.py $(BUILD)/3_place.v

scan-shift: $(BUILD)/6_final.v
	env SCAN_DIR=$(BUILD)/scan tools/run_scan_shift.sh $(BUILD)/6_final.v

reduced-scan-shift: $(REDUCED)/6_final.v
	env SCAN_DIR=$(REDUCED)/scan tools/run_scan_shift.sh $(REDUCED)/6_final.v

# insertion delay and skew of each clock, for the integration notes
clock-report: $(BUILD)/6_final.def
	env CLOCK_DEF=$(BUILD)/6_final.def CLOCK_DIR=$(BUILD)/clock_report THREADS=$(THREADS) \
	    openroad -no_splash -exit scripts/clock_report.tcl

reduced-clock-report: $(REDUCED)/6_final.def
	env CLOCK_DEF=$(REDUCED)/6_final.def CLOCK_DIR=$(REDUCED)/clock_report THREADS=$(THREADS) \
	    openroad -no_splash -exit scripts/clock_report.tcl

final-floorplan: $(BUILD)/6_final.def
	env CHECK_DEF=$(BUILD)/6_final.def CHECK_FLOORPLAN_REPORT=$(BUILD)/reports/floorplan.rpt \
	    openroad -no_splash -exit scripts/check_floorplan.tcl

reduced-floorplan: $(REDUCED)/6_final.def $(REDUCED)/base_final.def
	env CHECK_DEF=$(REDUCED)/6_final.def CHECK_BASE_DEF=$(REDUCED)/base_final.def \
	    openroad -no_splash -exit scripts/check_floorplan.tcl

# Worst setup (slow) and hold (fast) of a revision's final layout in each
# mode, under the kit's own copy of the cell Liberty and under the layout
# flow platform's copy that the sign-off reads, with the sign-off's
# extraction of that layout. Like the views checks, these read what the
# folders hold and build nothing.
LIBERTY_SPEFS := slow:slow_1p08V_125C fast:fast_1p32V_m40C

# liberty_copies(revision folder, its sign-off folder)
define liberty_copies
	@rm -rf $(1)/liberty_copies && mkdir -p $(1)/liberty_copies
	@status=0; for mode in func shift; do for entry in $(LIBERTY_SPEFS); do for copy in kit platform; do \
	    corner=$${entry%%:*}; name=$$mode.$$corner.$$copy; \
	    env LIBERTY_LAYOUT=$(1) LIBERTY_SPEF=$(2)/parasitics/$${entry#*:}.spef \
	        LIBERTY_MODE=$$mode LIBERTY_CORNER=$$corner LIBERTY_COPY=$$copy LIBERTY_FIGURES=$(1)/liberty_copies/$$name.tsv \
	        openroad -no_splash -exit scripts/liberty_copies.tcl > $(1)/liberty_copies/$$name.log 2>&1 \
	        || { echo "liberty-copies: $$name failed, see $(1)/liberty_copies/$$name.log"; status=1; }; \
	done; done; done; \
	cat $(1)/liberty_copies/*.tsv | sort > $(1)/liberty_copies/summary.tsv; \
	column -t -s '	' $(1)/liberty_copies/summary.tsv; exit $$status
endef

liberty-copies:
	$(call liberty_copies,$(BUILD),$(SIGNOFF_OUT)/$(DESIGN)-base)

reduced-liberty-copies:
	$(call liberty_copies,build/$(DESIGN)/reduced,$(SIGNOFF_OUT)/$(DESIGN)-reduced)

# Compares both revisions' final DEF and GDS with those of another build
# folder (REFERENCE, the folder that holds bonito/base and bonito/reduced).
compare-layouts:
	@test -n "$(REFERENCE)" || { echo "compare-layouts: set REFERENCE to another build folder"; exit 2; }
	python3 scripts/compare_layouts.py $(REFERENCE)/$(DESIGN)/base $(BUILD)
	python3 scripts/compare_layouts.py $(REFERENCE)/$(DESIGN)/reduced build/$(DESIGN)/reduced
