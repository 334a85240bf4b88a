# ==========================================================================
# eco2.mk
# Tool commands of ECO 2's own checks
# ==========================================================================

.PHONY: eco2-synth-equiv eco2-equiv eco2-equiv-revisions eco2-mutant-proof

# The patched RTL's synthesized netlist against that RTL
eco2-synth-equiv: eco2-synth
	$(call run_equiv,$(ECO2)/1_synth.v,$(ECO2)/equiv_synth,$(addprefix $(ECO2_SRC)/,$(RTL_FILES)),$(ECO2)/stages)

# Each final netlist against the patched RTL, with the stage hints of the
# patched RTL's synthesis
eco2-equiv: eco2-sources
	$(call run_equiv,$(ECO2)/base/6_final.v,$(ECO2)/base/equiv_final,$(addprefix $(ECO2_SRC)/,$(RTL_FILES)),$(ECO2)/stages)
	$(call run_equiv,$(ECO2)/reduced/6_final.v,$(ECO2)/reduced/equiv_final,$(addprefix $(ECO2_SRC)/,$(RTL_FILES)),$(ECO2)/stages)

# Both routed netlists, scan and spare cells included, register by
# register, as for the release revisions
ECO2_EQUIV_REVISIONS := $(ECO2)/reduced/equiv_revisions

eco2-equiv-revisions:
	@rm -rf $(ECO2_EQUIV_REVISIONS) && mkdir -p $(ECO2_EQUIV_REVISIONS)/inputs
	perl -0pe '$(DROP_PHYSICAL)' $(ECO2)/base/6_final.v > $(ECO2_EQUIV_REVISIONS)/inputs/base.v
	perl -0pe '$(DROP_PHYSICAL)' $(ECO2)/reduced/6_final.v > $(ECO2_EQUIV_REVISIONS)/inputs/reduced.v
	sed -e 's#@KIT@#$(KIT_LIB)#g' tools/equiv_revisions.yaml > $(ECO2_EQUIV_REVISIONS)/job.yaml
	cd $$(realpath $(ECO2_EQUIV_REVISIONS)) && eqcheck --config job.yaml > check.log 2>&1; \
	    status=$$?; tail -3 check.log; exit $$status

# The control mutant that survives the ECO's bench is the release's
eco2-mutant-proof: eco2-sources
	$(MAKE) --no-print-directory mutant-proof MUTANT_DIR=$(ECO2)/mutant_proof \
	    MUTANT_SOURCES="$(addprefix $(ECO2_SRC)/,$(RTL_FILES))"
