# ==========================================================================
# tools.mk
# Tool commands of the build
# ==========================================================================

# --------------------------------------------------------------------------
# Versions, part of every stage's input stamp
# --------------------------------------------------------------------------

SYNTH_VERSION  := $(shell gatesyn --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null | head -1)
EQUIV_VERSION  := $(shell eqcheck --version 2>/dev/null | head -1)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = env SYNTH_DIR=$(BUILD) RTL_FILE_LIST=$(RTL_LIST) SYNTH_SDC=$(FUNC_SDC) \
                gatesyn $(SYNTH_SCRIPT)

# Status line from the synthesis log: cells, registers and the estimate
SYNTH_STATUS  = { printf '%s synth: ' "$$(date +%H:%M)"; \
                  grep -E '^(cells|registers|area|worst slack) ' $(LOGS)/1_synth.log | tr '\n' ' '; \
                  grep -o 'the clock of [^,]*' $(LOGS)/1_synth.log | head -1; } >> $(STATUS_FILE)

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

# The layout tool takes OpenROAD's Tcl, so the flow scripts run unchanged
# under openroad too.
LAYOUT_RUN = laypnr -threads $(THREADS) -no_splash -exit

# Steps that the flow hands to the layout tool's own commands
export FLOW_HOOKS := tools/hooks
LAYOUT_HOOKS := $(wildcard tools/hooks/*.tcl)

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

EQUIV_DIR := $(BUILD)/equiv
EQUIV_JOB := tools/equiv_place.yaml

# Two clocks make the glitch and crossing rule unusable (control_rule off),
# and scan is held off (scan_en 0). The scan outputs, which the RTL ties
# low, leave both designs. eqcheck refuses paths through links and inputs
# in its working folder, so it runs in the real folder with the inputs one
# level down.
equiv: $(BUILD)/3_place.v
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	gatesyn ref --top bonito --lib $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(addprefix --lib ,$(SRAM_LIBS_SLOW)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	perl -0pe 's/\n\s*scan_out,//; s/,\s*\n\s*scan_out\);/);/; s/output \[15:0\] scan_out;/wire [15:0] scan_out;/' \
	    $(BUILD)/3_place.v > $(EQUIV_DIR)/inputs/place.v
	cp -r $(BUILD)/stages $(EQUIV_DIR)/inputs/stages
	sed -e 's#@KIT@#$(KIT_LIB)#g' $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > check.log 2>&1; \
	    status=$$?; tail -5 check.log; exit $$status
