# ==========================================================================
# views.mk
# Checks of the hand-off views against the final layout
# ==========================================================================

.PHONY: views-check reduced-views-check

# The checks read what the revision's folder holds and build nothing, so
# a missing or stale view fails them.
# check_views(revision folder, its sign-off folder): abstract, netlist,
# hand-off constraints (plain SDC, and their interface slacks against the
# sign-off's) and timing models, with the reports in the folder's
# views_check/
check_views = python3 scripts/check_views.py --layout $(1) --out $(1)/views_check --signoff $(2) \
                  --threads $(THREADS) --flow-home $(FLOW_HOME) --kit $(KIT_LIB) --cell $(VIEW_CELL)

views-check:
	$(call check_views,$(BUILD),$(SIGNOFF_OUT)/$(DESIGN)-base)

reduced-views-check:
	$(call check_views,build/$(DESIGN)/reduced,$(SIGNOFF_OUT)/$(DESIGN)-reduced)
