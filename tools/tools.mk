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
EQUIV_JOB := tools/equiv.yaml

# Two clocks make the glitch and crossing rule unusable (control_rule off),
# and scan is held off (scan_en 0). The scan outputs, which the RTL ties
# low, leave both designs. eqcheck refuses paths through links and inputs
# in its working folder, so it runs in the real folder with the inputs one
# level down.
# run_equiv(netlist, folder): proves the netlist equal to the RTL
# An ECO passes its patched sources and its synthesis's stage hints as
# the third and fourth arguments.
define run_equiv
	@rm -rf $(2) && mkdir -p $(2)/inputs
	gatesyn ref --top bonito --lib $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(addprefix --lib ,$(SRAM_LIBS_SLOW)) --remove-port scan_out $(addprefix -D ,$(RTL_DEFINES)) \
	    -o $(2)/inputs/reference.v $(if $(3),$(3),$(RTL_FILES)) > $(2)/reference.log 2>&1
	perl -0pe 's/\n\s*scan_out,//; s/,\s*scan_out\);/);/; s/output \[15:0\] scan_out;/wire [15:0] scan_out;/' \
	    $(1) > $(2)/inputs/netlist.v
	cp -r $(if $(4),$(4),$(BUILD)/stages) $(2)/inputs/stages
	sed -e 's#@KIT@#$(KIT_LIB)#g' $(EQUIV_JOB) > $(2)/job.yaml
	cd $$(realpath $(2)) && eqcheck --config job.yaml > check.log 2>&1; \
	    status=$$?; tail -5 check.log; exit $$status
endef

equiv: $(BUILD)/3_place.v
	$(call run_equiv,$(BUILD)/3_place.v,$(EQUIV_DIR))

equiv-final: $(BUILD)/6_final.v
	$(call run_equiv,$(BUILD)/6_final.v,$(BUILD)/equiv_final)

# --------------------------------------------------------------------------
# Size of each unit
# --------------------------------------------------------------------------

# The specification's table of cells by unit comes from this synthesis,
# which keeps the units as modules.
.PHONY: unit-sizes
unit-sizes:
	@mkdir -p $(BUILD)/units
	env SYNTH_DIR=$(BUILD)/units RTL_FILE_LIST=$(RTL_LIST) SYNTH_SDC=$(FUNC_SDC) THREADS=$(THREADS) \
	    gatesyn tools/synth_units.tcl > $(BUILD)/units/synth.log 2>&1 || { tail -20 $(BUILD)/units/synth.log; exit 1; }
	python3 scripts/unit_cells.py $(BUILD)/units/units.v --expand u_back \
	    --liberty $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# --------------------------------------------------------------------------
# Proof of the surviving control mutant
# --------------------------------------------------------------------------

MUTANT_DIR   ?= $(BUILD)/mutant_proof
MUTANT_SOURCES ?= $(RTL_FILES)
MUTANT_BOXES := bonito_code_store bonito_broadcast bonito_correlator_bank bonito_psum_buffer bonito_back_end
MUTANT_LIBS  := --lib $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(addprefix --lib ,$(SRAM_LIBS_SLOW))
MUTANT_RTL    = $(addprefix $(MUTANT_DIR)/rtl/,$(notdir $(RTL_FILES)))

# The mutant drops ~run_q from idle in the register file. Both designs keep
# the register port, register file, sequencer and resets, and the data
# path modules stay black boxes, compared at their pins. eqcheck takes a
# netlist as the second design, so the mutant is synthesized with its
# registers kept. Where eqcheck gives no answer (exit 2), the model checker
# proves from reset that the mutant's idle equals the design's in every
# cycle that serves an access, the only cycles in which idle is used.
.PHONY: mutant-proof
mutant-proof:
	@rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)/rtl $(MUTANT_DIR)/inputs
	cp $(MUTANT_SOURCES) $(MUTANT_DIR)/rtl/
	sed -i 's/wire idle = ~run_q & seq_stopped/wire idle = seq_stopped/' $(MUTANT_DIR)/rtl/bonito_reg_file.v
	! cmp -s rtl/bonito_reg_file.v $(MUTANT_DIR)/rtl/bonito_reg_file.v
	gatesyn ref --top bonito $(MUTANT_LIBS) $(addprefix --blackbox ,$(MUTANT_BOXES)) --boxes-by-parameters \
	    $(addprefix -D ,$(RTL_DEFINES)) -o $(MUTANT_DIR)/inputs/reference.v $(MUTANT_SOURCES) > $(MUTANT_DIR)/reference.log 2>&1
	gatesyn --top bonito $(MUTANT_LIBS) $(addprefix --blackbox ,$(MUTANT_BOXES)) --boxes-by-parameters \
	    --registers keep --same-polarity --dont-use 'sg13g2_sdf*' --dont-use 'sg13g2_dl*' --dont-use sg13g2_lgcp_1 --threads 4 \
	    $(addprefix -D ,$(RTL_DEFINES)) \
	    --stages $(MUTANT_DIR)/inputs/stages -o $(MUTANT_DIR)/inputs/mutant.v $(MUTANT_RTL) > $(MUTANT_DIR)/synth.log 2>&1
	sed -e 's#@KIT@#$(KIT_LIB)#g' tools/mutant_proof.yaml > $(MUTANT_DIR)/job.yaml
	sed -e 's#@KIT@#$(KIT_LIB)#g' -e 's#@SOURCES@#$(notdir $(RTL_FILES))#' -e 's#@DEFINES@#$(addprefix -D ,$(RTL_DEFINES))#' \
	    -e 's#@BOXES@#$(addprefix --blackboxed-module ,$(MUTANT_BOXES))#' \
	    scripts/mutant_proof.sby > $(MUTANT_DIR)/invariant.sby
	printf '%s\n' $(abspath $(MUTANT_SOURCES) scripts/mutant_proof.sv) >> $(MUTANT_DIR)/invariant.sby
	cd $$(realpath $(MUTANT_DIR)) && eqcheck --config job.yaml > check.log 2>&1; \
	    status=$$?; tail -1 check.log; \
	    if [ $$status -eq 2 ]; then \
	        sby -f -d invariant invariant.sby > invariant.log 2>&1; \
	        status=$$?; tail -1 invariant.log; \
	    fi; \
	    exit $$status
