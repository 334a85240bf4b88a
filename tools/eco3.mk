# ==========================================================================
# eco3.mk
# Tool commands of ECO 3's own checks
# ==========================================================================

.PHONY: eco3-synth-equiv eco3-equiv eco3-equiv-revisions eco3-mutant-proof

# The patched RTL's synthesized netlist against that RTL
eco3-synth-equiv: eco3-synth
	$(call run_equiv,$(ECO3)/1_synth.v,$(ECO3)/equiv_synth,$(addprefix $(ECO3_SRC)/,$(RTL_FILES)),$(ECO3)/stages)

# Each final netlist against the patched RTL, with the stage hints of the
# patched RTL's synthesis
eco3-equiv: eco3-sources
	$(call run_equiv,$(ECO3)/base/6_final.v,$(ECO3)/base/equiv_final,$(addprefix $(ECO3_SRC)/,$(RTL_FILES)),$(ECO3)/stages)
	$(call run_equiv,$(ECO3)/reduced/6_final.v,$(ECO3)/reduced/equiv_final,$(addprefix $(ECO3_SRC)/,$(RTL_FILES)),$(ECO3)/stages)

# Both routed netlists, scan and spare cells included, register by
# register, as for the release revisions
ECO3_EQUIV_REVISIONS := $(ECO3)/reduced/equiv_revisions

eco3-equiv-revisions:
	@rm -rf $(ECO3_EQUIV_REVISIONS) && mkdir -p $(ECO3_EQUIV_REVISIONS)/inputs
	perl -0pe '$(DROP_PHYSICAL)' $(ECO3)/base/6_final.v > $(ECO3_EQUIV_REVISIONS)/inputs/base.v
	perl -0pe '$(DROP_PHYSICAL)' $(ECO3)/reduced/6_final.v > $(ECO3_EQUIV_REVISIONS)/inputs/reduced.v
	sed -e 's#@KIT@#$(KIT_LIB)#g' tools/equiv_revisions.yaml > $(ECO3_EQUIV_REVISIONS)/job.yaml
	cd $$(realpath $(ECO3_EQUIV_REVISIONS)) && eqcheck --config job.yaml > check.log 2>&1; \
	    status=$$?; tail -3 check.log; exit $$status

# The control mutant that survives the ECO's bench is the release's
eco3-mutant-proof: eco3-sources
	$(MAKE) --no-print-directory mutant-proof MUTANT_DIR=$(ECO3)/mutant_proof \
	    MUTANT_SOURCES="$(addprefix $(ECO3_SRC)/,$(RTL_FILES))"
