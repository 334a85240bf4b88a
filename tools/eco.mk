# ==========================================================================
# eco.mk
# Tool commands of ECO 1's own checks
# ==========================================================================

.PHONY: eco1-synth-equiv eco1-equiv eco1-equiv-revisions eco1-mutant-proof

# The patched RTL's synthesized netlist against that RTL
eco1-synth-equiv: eco1-synth
	$(call run_equiv,$(ECO1)/1_synth.v,$(ECO1)/equiv_synth,$(addprefix $(ECO1_SRC)/,$(RTL_FILES)),$(ECO1)/stages)

# Each final netlist against the patched RTL, with the stage hints of the
# patched RTL's synthesis
eco1-equiv: eco1-sources
	$(call run_equiv,$(ECO1)/base/6_final.v,$(ECO1)/base/equiv_final,$(addprefix $(ECO1_SRC)/,$(RTL_FILES)),$(ECO1)/stages)
	$(call run_equiv,$(ECO1)/reduced/6_final.v,$(ECO1)/reduced/equiv_final,$(addprefix $(ECO1_SRC)/,$(RTL_FILES)),$(ECO1)/stages)

# Both routed netlists, scan and spare cells included, register by
# register, as for the release revisions
ECO1_EQUIV_REVISIONS := $(ECO1)/reduced/equiv_revisions

eco1-equiv-revisions:
	@rm -rf $(ECO1_EQUIV_REVISIONS) && mkdir -p $(ECO1_EQUIV_REVISIONS)/inputs
	perl -0pe '$(DROP_PHYSICAL)' $(ECO1)/base/6_final.v > $(ECO1_EQUIV_REVISIONS)/inputs/base.v
	perl -0pe '$(DROP_PHYSICAL)' $(ECO1)/reduced/6_final.v > $(ECO1_EQUIV_REVISIONS)/inputs/reduced.v
	sed -e 's#@KIT@#$(KIT_LIB)#g' tools/equiv_revisions.yaml > $(ECO1_EQUIV_REVISIONS)/job.yaml
	cd $$(realpath $(ECO1_EQUIV_REVISIONS)) && eqcheck --config job.yaml > check.log 2>&1; \
	    status=$$?; tail -3 check.log; exit $$status

# The control mutant that survives the ECO's bench is the release's
eco1-mutant-proof: eco1-sources
	$(MAKE) --no-print-directory mutant-proof MUTANT_DIR=$(ECO1)/mutant_proof \
	    MUTANT_SOURCES="$(addprefix $(ECO1_SRC)/,$(RTL_FILES))"
