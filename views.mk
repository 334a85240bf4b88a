# ==========================================================================
# views.mk
# Checks of the hand-off views against the final layout
# ==========================================================================

.PHONY: views-check reduced-views-check

# The checks read what the revision's folder holds and build nothing, so
# a missing or stale view fails them.
# check_views(revision folder): abstract, netlist, constraints and timing
# models, with the reports in the folder's views_check/
check_views = python3 scripts/check_views.py --layout $(1) --out $(1)/views_check \
                  --threads $(THREADS) --flow-home $(FLOW_HOME) --kit $(KIT_LIB)

views-check:
	$(call check_views,$(BUILD))

reduced-views-check:
	$(call check_views,build/$(DESIGN)/reduced)
