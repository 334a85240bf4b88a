# ==========================================================================
# verify.mk
# Verification, CI and sign-off targets
# ==========================================================================

export FLOW_HOME ?= /opt/orfs/flow

SIGNOFF_CONFIG := signoff/bonito.toml
SIGNOFF_OUT    := build/signoff

.PHONY: ci model-test bench early signoff power-sources reduced-signoff own-checks xcheck scan-chains scan-shift port-clocks final-floorplan

# --------------------------------------------------------------------------
# Model and testbench
# --------------------------------------------------------------------------

model-test:
	python3 -m unittest discover -s model

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

# --------------------------------------------------------------------------
# Constraints on the placed design
# --------------------------------------------------------------------------

early: $(BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

ci: model-test bench ci-flow scan-chains equiv early

# --------------------------------------------------------------------------
# Sign-off of the base revision
# --------------------------------------------------------------------------

signoff: finish views power-sources
	signoff run $(SIGNOFF_CONFIG) -D variant=$(REVISION)
	$(MAKE) --no-print-directory own-checks

# feed points of the IR-drop analysis, from the revision's TopMetal1 straps
power-sources: $(BUILD)/6_final.def
	python3 scripts/power_sources.py $(BUILD)/6_final.def signoff/$(REVISION).power.toml

# --------------------------------------------------------------------------
# Sign-off of the reduced revision
# --------------------------------------------------------------------------

reduced-signoff: reduced-views reduced-base-final reduced-base-place reduced-check-pins
	python3 scripts/power_sources.py build/bonito/reduced/6_final.def signoff/reduced.power.toml
	signoff run $(SIGNOFF_CONFIG) -D variant=reduced
	python3 scripts/scan_chains.py build/bonito/reduced/6_final.v
	$(MAKE) --no-print-directory reduced-equiv

own-checks: xcheck scan-shift port-clocks final-floorplan equiv-final

# --------------------------------------------------------------------------
# Own checks
# --------------------------------------------------------------------------

xcheck:
	env XCHECK_DIR=$(BUILD)/xcheck tools/run_xcheck.sh

scan-chains: $(BUILD)/3_place.v
	python3 scripts/scan_chains.py $(BUILD)/3_place.v

scan-shift: $(BUILD)/6_final.v
	env SCAN_DIR=$(BUILD)/scan tools/run_scan_shift.sh $(BUILD)/6_final.v

port-clocks: $(BUILD)/6_final.def
	env CLOCK_DEF=$(BUILD)/6_final.def CLOCK_DIR=$(BUILD)/port_clocks THREADS=$(THREADS) \
	    openroad -no_splash -exit scripts/port_clocks.tcl

final-floorplan: $(BUILD)/6_final.def
	env CHECK_DEF=$(BUILD)/6_final.def openroad -no_splash -exit scripts/check_floorplan.tcl
