# ==========================================================================
# checks_eco2.mk
# The spare and scan checks on spare cells wired as ECO 2 wires them
# ==========================================================================

# ECO 2 rewires spare cells of the ECO 1 layouts and lists each used spare
# pin with its net. Until its layout exists, scripts/eco2_wiring_cases.py
# writes from each ECO 1 final layout a copy with one spare flop and mux2
# put on a core chain and copies wired wrongly in one way each, and every
# check that reads the used-spare list runs on each of them. The target
# fails unless the right copy passes, with the spare flop counted on its
# chain, and each wrong copy fails with its own fault; a line for each
# case and check gives the text found. The scan tracer's faults are read
# from its own log, of which the scan-shift script prints the tail. The
# four checks of a case run side by side on one thread each.
ECO2_WIRING          := build/bonito/eco2_checks
ECO2_CHECK_FROM      := build/bonito/eco1
ECO2_CHECK_REVISIONS := base reduced
ECO2_CHECK_SPARES    := tests/cases/eco1/spare_cells.tsv

.PHONY: eco2-check-faults eco2-wiring-cases

eco2-check-faults eco2-wiring-cases: THREADS := 1

eco2-wiring-cases:
	@mkdir -p $(ECO2_WIRING)
	@for revision in $(ECO2_CHECK_REVISIONS); do \
	    rm -rf $(ECO2_WIRING)/$$revision; \
	    python3 scripts/eco2_wiring_cases.py --def $(ECO2_CHECK_FROM)/$$revision/6_final.def \
	        --netlist $(ECO2_CHECK_FROM)/$$revision/6_final.v --odb $(ECO2_CHECK_FROM)/$$revision/6_final.odb \
	        --out $(ECO2_WIRING)/$$revision > $(ECO2_WIRING)/$$revision.log 2>&1 \
	        || { tail -5 $(ECO2_WIRING)/$$revision.log; echo "eco2-wiring-cases: no cases of $$revision"; exit 1; }; \
	    tail -1 $(ECO2_WIRING)/$$revision.log; \
	    for edits in $(ECO2_WIRING)/$$revision/*/odb_edits.tcl; do \
	        $(LAYOUT_RUN) $$edits > $${edits%.tcl}.log 2>&1 \
	            || { tail -5 $${edits%.tcl}.log; echo "eco2-wiring-cases: no database from $$edits"; exit 1; }; \
	    done; \
	done

# eco2_case(revision, case folder): the four checks of one case, each into
# its log and exit status
eco2_case = \
	{ if [ $(1) = base ]; then reference=CHECK_FLOORPLAN_REPORT=build/bonito/base/reports/floorplan.rpt; \
	  else reference=CHECK_BASE_DEF=$(ECO2_CHECK_FROM)/base/6_final.def; fi; \
	  env CHECK_DEF=$(2)/6_final.def $$reference CHECK_USED_SPARES=$(2)/used_spares.tsv \
	      openroad -no_splash -exit scripts/check_floorplan.tcl > $(2)/floorplan.log 2>&1; \
	  echo $$? > $(2)/floorplan.status; } & \
	{ env SCAN_DIR=$(2)/scan SCAN_THREADS=1 CHECK_USED_SPARES=$(2)/used_spares.tsv \
	      tools/run_scan_shift.sh $(2)/6_final.v > $(2)/scan-shift.log 2>&1; \
	  echo $$? > $(2)/scan-shift.status; } & \
	{ python3 scripts/spare_cells.py $(2)/6_final.def --expected $(ECO2_CHECK_SPARES) --max-distance 600 \
	      --used $(2)/used_spares.tsv --report $(2)/spare_cells.txt > $(2)/spares.log 2>&1; \
	  echo $$? > $(2)/spares.status; } & \
	{ env CHECK_ODB=$(2)/6_final.odb CHECK_SPARES=$(ECO2_CHECK_SPARES) CHECK_USED_SPARES=$(2)/used_spares.tsv \
	      $(LAYOUT_RUN) scripts/check_dont_touch.tcl > $(2)/dont-touch.log 2>&1; \
	  echo $$? > $(2)/dont-touch.status; } & \
	wait

eco2-check-faults: eco2-wiring-cases
	@status=0; tab=$$(printf '\t'); \
	for revision in $(ECO2_CHECK_REVISIONS); do \
	    cases=$$(sed 1d $(ECO2_WIRING)/$$revision/cases.tsv | cut -f1 | uniq); \
	    [ -n "$$cases" ] || { echo "eco2-check-faults: no cases of $$revision"; exit 1; }; \
	    for case in $$cases; do \
	        folder=$(ECO2_WIRING)/$$revision/$$case; \
	        rm -f $$folder/*.status; \
	        $(call eco2_case,$$revision,$$folder); \
	    done; \
	    sed 1d $(ECO2_WIRING)/$$revision/cases.tsv > $(ECO2_WIRING)/$$revision/expected.tsv; \
	    while IFS=$$tab read -r case check outcome text; do \
	        folder=$(ECO2_WIRING)/$$revision/$$case; \
	        result=$$(cat $$folder/$$check.status 2>/dev/null || echo none); \
	        logs=$$folder/$$check.log; [ $$check != scan-shift ] || logs="$$logs $$folder/scan/chains.log"; \
	        found=$$(cat $$logs 2>/dev/null | grep -o -F -m1 -- "$$text"); \
	        if [ "$$result" = 0 ]; then got=pass; else got=fail; fi; \
	        if [ "$$got" = "$$outcome" ] && [ -n "$$found" ]; then \
	            verdict="$$outcome as expected: $$found"; \
	        else \
	            verdict="WRONG: exit $$result, expected $$outcome with '$$text', see $$folder/$$check.log"; status=1; \
	        fi; \
	        printf 'eco2-check-faults: %-7s %-20s %-10s %s\n' $$revision $$case $$check "$$verdict"; \
	    done < $(ECO2_WIRING)/$$revision/expected.tsv; \
	done; \
	if [ $$status -ne 0 ]; then echo "eco2-check-faults: FAIL"; exit 1; fi; \
	echo "eco2-check-faults: PASS, every right copy passes and every wrong one fails with its fault"
