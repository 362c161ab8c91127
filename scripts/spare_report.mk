#==============================================================================
# spare_report.mk: spare-cell report and picture of the islands
#==============================================================================

#------------------------------------------------------------------------------
# Spares by kind, reach, ties and clock power
#------------------------------------------------------------------------------
# TT with the routed parasitics. The last two runs show that the report fails
# on a copy of the layout with one spare input taken off its tie, and on a
# bar of 10 um, half the reach that the islands are placed for.
SPARE_REPORT ?= build/spare_report
SPARE_RUN     = SPEF=$(BUILD)/final.spef $(PNR) $(PNR_ARGS) scripts/spare_report.tcl

.PHONY: spare-report spare-picture

spare-report: $(BUILD)/final.odb
	@mkdir -p $(SPARE_REPORT)/fault
	@DB=$(BUILD)/final.odb OUT=$(SPARE_REPORT)/spares.txt $(SPARE_RUN) > $(SPARE_REPORT)/spares.log 2>&1 \
	    || { grep '^spare_report\|^Error' $(SPARE_REPORT)/spares.log; exit 1; }
	@cat $(SPARE_REPORT)/spares.txt
	@SOURCE_DB=$(BUILD)/final.odb FAULT_DB=$(SPARE_REPORT)/fault/final.odb $(PNR) $(PNR_ARGS) tests/faults/spare_untied.tcl \
	    > $(SPARE_REPORT)/fault/untie.log 2>&1 || { tail -5 $(SPARE_REPORT)/fault/untie.log; exit 1; }
	@! DB=$(SPARE_REPORT)/fault/final.odb OUT=$(SPARE_REPORT)/fault/spares.txt $(SPARE_RUN) > $(SPARE_REPORT)/fault/spares.log 2>&1
	@grep '^spare_report: spare_013_nand2x1_0 has A on no net' $(SPARE_REPORT)/fault/spares.txt
	@grep '^spare_report: FAIL' $(SPARE_REPORT)/fault/spares.txt
	@rm $(SPARE_REPORT)/fault/final.odb
	@! DB=$(BUILD)/final.odb OUT=$(SPARE_REPORT)/fault/bar.txt SPARE_DISTANCE_MOST=10 $(SPARE_RUN) > $(SPARE_REPORT)/fault/bar.log 2>&1
	@grep '^spare_report: FAIL' $(SPARE_REPORT)/fault/bar.txt
	@echo "spare-report: the report failed on a spare with an input taken off its tie, and on a bar of 10 um"

#------------------------------------------------------------------------------
# Picture of the islands
#------------------------------------------------------------------------------
runs/layout_spares.png: $(BUILD)/final.def scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --spares $(BUILD)/final.def $@

spare-picture: runs/layout_spares.png
