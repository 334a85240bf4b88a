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
.PHONY: reduced-equiv
reduced-equiv: $(REDUCED)/6_final.v
	$(call run_equiv,$(REDUCED)/6_final.v,$(REDUCED)/equiv_final)
