#==============================================================================
# report.mk: ECO 1 report on the layers, paths and spares
#==============================================================================
ECO1_REPORT       := $(ECO1_BUILD)/report
ECO1_REPORT_FAULT := $(ECO1_BUILD)/report_fault
ECO1_MASKS        := M1,M2,M3,M4,M5,M6,M7,M8,M9,V0,V1,V2,V3,V4,V5,V6,V7,V8
ECO1_REPORT_INPUTS = $(ECO1_BASE)/final.def $(ECO1_BASE)/final.gds $(ECO1_BASE)/final.gds.md5 $(ECO1_BASE)/final.odb $(ECO1_BASE)/final.spef \
                     $(ECO1_BUILD)/0_start.def $(ECO1_BUILD)/connections.rpt $(ECO1_BUILD)/final.odb \
                     $(ECO1_BUILD)/final.spef $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/final.gds.md5
ECO1_LAYERS        = $(KLAYOUT_PYTHON) scripts/gds_layers_changed.py --allowed $(ECO1_MASKS)
ECO1_PATHS         = $(PNR) $(PNR_ARGS) scripts/eco_paths.tcl
ECO1_SESSIONS     := func_slow func_fast shift_slow shift_fast

.PHONY: eco1-report

# The report reads the builds and never makes them. Release 1.4's layout
# must be the one that ECO 1 started from, or the layer XOR would count a
# rebuild of the release as part of the ECO, and each GDS's stamp must hold
# the sum of the DEF beside it, or the GDS is left from an earlier layout.
eco1-report:
	@missing=""; for file in $(ECO1_REPORT_INPUTS); do test -s $$file || missing="$$missing $$file"; done; \
	test -z "$$missing" || { echo "eco1-report: FAIL missing$$missing"; exit 1; }
	@for build in $(ECO1_BASE) $(ECO1_BUILD); do \
	  grep -q "^$$(md5sum < $$build/final.def | cut -d' ' -f1) " $$build/final.gds.md5 \
	    || { echo "eco1-report: FAIL $$build/final.gds was not written from $$build/final.def"; exit 1; }; \
	done
	@test "$$(sha256sum < $(ECO1_BASE)/final.def)" = "$$(sha256sum < $(ECO1_BUILD)/0_start.def)" \
	    || { echo "eco1-report: FAIL $(ECO1_BASE)/final.def is not the layout that ECO 1 started from ($(ECO1_BUILD)/0_start.def)"; exit 1; }
	@rm -rf $(ECO1_REPORT) $(ECO1_REPORT_FAULT) && mkdir -p $(ECO1_REPORT) $(ECO1_REPORT_FAULT)
	@date +%s > $(ECO1_REPORT)/start_time

	@echo "eco1-report: layers"
	@$(ECO1_LAYERS) $(ECO1_BASE)/final.gds $(ECO1_BUILD)/final.gds > $(ECO1_REPORT)/layers.txt 2>&1 \
	    || { tail -3 $(ECO1_REPORT)/layers.txt; exit 1; }

	@echo "eco1-report: paths"
	@for session in $(ECO1_SESSIONS); do \
	  DB=$(ECO1_BUILD)/final.odb SPEF=$(ECO1_BUILD)/final.spef MODE=$${session%_*} CORNER=$${session#*_} \
	    OUT=$(ECO1_REPORT)/paths_$$session.txt $(ECO1_PATHS) > $(ECO1_REPORT)/paths_$$session.log 2>&1 \
	    || { grep '^eco_paths\|^Error' $(ECO1_REPORT)/paths_$$session.log; exit 1; }; \
	  grep -q '^eco_paths: .* worst .* ps at ' $(ECO1_REPORT)/paths_$$session.txt \
	    || { echo "eco1-report: $$session has no worst path"; exit 1; }; \
	done

	@echo "eco1-report: spares"
	@python3 scripts/eco_summary.py --connections $(ECO1_BUILD)/connections.rpt --layout $(ECO1_BUILD)/0_start.def \
	    --used $(ECO1_REPORT)/paths_func_slow.used > $(ECO1_REPORT)/spares.txt 2>&1 \
	    || { grep '^eco_summary' $(ECO1_REPORT)/spares.txt; exit 1; }

# Planted faults: a gate square in a copy of ECO 1's GDS, release 1.4's
# database with no spare in use, ECO 1's database with release 1.4's SPEF,
# and a patch report with one gate dropped
	@echo "eco1-report: planted faults"
	@$(KLAYOUT_PYTHON) tests/faults/gds_base_shape.py $(ECO1_BUILD)/final.gds $(ECO1_REPORT_FAULT)/final.gds > $(ECO1_REPORT_FAULT)/plant.log
	@! $(ECO1_LAYERS) $(ECO1_BASE)/final.gds $(ECO1_REPORT_FAULT)/final.gds > $(ECO1_REPORT_FAULT)/layers.txt 2>&1
	@rm $(ECO1_REPORT_FAULT)/final.gds
	@grep -o '^gds_layers_changed: FAIL layers outside the allowed list changed: Gate (7/0) 0.36 um2,' $(ECO1_REPORT_FAULT)/layers.txt
	@! DB=$(ECO1_BASE)/final.odb SPEF=$(ECO1_BASE)/final.spef MODE=func CORNER=slow OUT=$(ECO1_REPORT_FAULT)/paths.txt $(ECO1_PATHS) \
	    > $(ECO1_REPORT_FAULT)/paths.log 2>&1
	@grep '^eco_paths: FAIL no spare output in use' $(ECO1_REPORT_FAULT)/paths.txt
	@! DB=$(ECO1_BUILD)/final.odb SPEF=$(ECO1_BASE)/final.spef MODE=func CORNER=slow OUT=$(ECO1_REPORT_FAULT)/parasitics.txt $(ECO1_PATHS) \
	    > $(ECO1_REPORT_FAULT)/parasitics.log 2>&1
	@grep '^eco_paths: FAIL func slow: spare_[0-9a-z_]*/Y has no parasitics' $(ECO1_REPORT_FAULT)/parasitics.txt
	@grep -v ' on spare_013_xnor2x1_0 ' $(ECO1_BUILD)/connections.rpt > $(ECO1_REPORT_FAULT)/connections.rpt
	@! python3 scripts/eco_summary.py --connections $(ECO1_REPORT_FAULT)/connections.rpt --layout $(ECO1_BUILD)/0_start.def \
	    --used $(ECO1_REPORT)/paths_func_slow.used > $(ECO1_REPORT_FAULT)/spares.txt 2>&1
	@grep '^eco_summary: spare_013_xnor2x1_0 drives a net in the database but is not in the patch report' $(ECO1_REPORT_FAULT)/spares.txt

# Summary
	@{ echo "ECO 1 against release 1.4"; \
	   grep '^gds_layers_changed: PASS' $(ECO1_REPORT)/layers.txt; \
	   for session in $(ECO1_SESSIONS); do grep '^eco_paths: ' $(ECO1_REPORT)/paths_$$session.txt; done; \
	   grep '^eco_summary: ' $(ECO1_REPORT)/spares.txt; \
	   echo "eco1-report: done in $$(( $$(date +%s) - $$(cat $(ECO1_REPORT)/start_time) )) s"; } > $(ECO1_REPORT)/summary.txt
	@rm $(ECO1_REPORT)/start_time
	@cat $(ECO1_REPORT)/summary.txt
	@echo "eco1-report: the checks failed on a gate square in the GDS, a database with no spare in use, a SPEF without the patch nets and a patch report with a gate dropped"
