# ==========================================================================
# reduced.mk
# Tool settings of the reduced revision
# ==========================================================================

# The reduced revision's routed-database repair has hooks of its own,
# outside the folder whose contents the base's stamps read.
REDUCED_HOOK_DIR := tools/reduced_hooks
REDUCED_HOOKS    := $(wildcard $(REDUCED_HOOK_DIR)/*.tcl)

# The reduced revision keeps the base's synthesis, so its proof takes the
# base's stage hints.
.PHONY: reduced-equiv equiv-revisions
reduced-equiv: $(REDUCED)/6_final.v
	$(call run_equiv,$(REDUCED)/6_final.v,$(REDUCED)/equiv_final)

# Both routed netlists, scan included, register by register. Antenna
# diodes, fill and decap cells have no logic and differ between the two
# layouts, so both copies drop them.
EQUIV_REVISIONS := $(REDUCED)/equiv_revisions
DROP_PHYSICAL   := s/^\s*(sg13g2_antennanp|sg13g2_fill_\d+|sg13g2_decap_\d+)\s+\S+\s*\([^;]*?\);\n//mg

equiv-revisions: $(REDUCED)/6_final.v $(BASE_LAYOUT)/6_final.v
	@rm -rf $(EQUIV_REVISIONS) && mkdir -p $(EQUIV_REVISIONS)/inputs
	perl -0pe '$(DROP_PHYSICAL)' $(BASE_LAYOUT)/6_final.v > $(EQUIV_REVISIONS)/inputs/base.v
	perl -0pe '$(DROP_PHYSICAL)' $(REDUCED)/6_final.v > $(EQUIV_REVISIONS)/inputs/reduced.v
	sed -e 's#@KIT@#$(KIT_LIB)#g' tools/equiv_revisions.yaml > $(EQUIV_REVISIONS)/job.yaml
	cd $$(realpath $(EQUIV_REVISIONS)) && eqcheck --config job.yaml > check.log 2>&1; \
	    status=$$?; tail -3 check.log; exit $$status
