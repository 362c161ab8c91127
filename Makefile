#==============================================================================
# Makefile: nemours_bc build from RTL to placement
#==============================================================================
include tools/tools.mk

DESIGN      := nemours_bc
DESIGN_JSON ?= design.json
BUILD       ?= build/$(DESIGN)
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FUNC_SDC    := constraints/nemours_bc_func.sdc
SHIFT_SDC   := constraints/nemours_bc_shift.sdc
SETTINGS    := flow/settings.tcl
EQUIV_STAGE ?= 7_dplace
CHECK_STAGE ?= 7_dplace

export RESULT_DIR := $(BUILD)

.PHONY: all synth floorplan pdn scan_swap gplace stitch place equiv check-floorplan check-scripts check-gplace image clean-flow FORCE

all: place

#------------------------------------------------------------------------------
# Content stamps
#------------------------------------------------------------------------------
# A stage's .md5 file holds the sums of its inputs and the command that runs
# it, and is rewritten only when these change, so that a stage is redone on a
# change of content and never on a touched date.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage into its log and shows the log's end if it fails
define run
	@echo "$(2)"
	@$(1) > $(BUILD)/$(2).log 2>&1 || { tail -25 $(BUILD)/$(2).log; exit 1; }
endef

FORCE:

#------------------------------------------------------------------------------
# Flow stages
#------------------------------------------------------------------------------
$(BUILD)/1_synth.md5: $(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) FORCE
	$(call stamp,$(SYNTH) $(SYNTH_SCRIPT))
$(BUILD)/1_synth.v: $(BUILD)/1_synth.md5
	$(call run,$(SYNTH) $(SYNTH_SCRIPT) $(DESIGN) $(BUILD) $(FUNC_SDC) $(RTL_FILES),1_synth)

$(BUILD)/2_floorplan.md5: $(BUILD)/1_synth.v flow/floorplan.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.md5
	$(call run,$(PNR) $(PNR_ARGS) flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_pdn.md5: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.md5
	$(call run,$(PNR) $(PNR_ARGS) flow/pdn.tcl,3_pdn)

$(BUILD)/4_scan_swap.md5: $(BUILD)/3_pdn.odb flow/scan_swap.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(BUILD)/4_scan_swap.odb: $(BUILD)/4_scan_swap.md5
	$(call run,$(PNR) $(PNR_ARGS) flow/scan_swap.tcl,4_scan_swap)

$(BUILD)/5_gplace.md5: $(BUILD)/4_scan_swap.odb flow/place.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(BUILD)/5_gplace.odb: $(BUILD)/5_gplace.md5
	$(call run,$(PNR) $(PNR_ARGS) flow/place.tcl,5_gplace)

$(BUILD)/6_stitch.md5: $(BUILD)/5_gplace.odb flow/scan_stitch.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(BUILD)/6_stitch.odb: $(BUILD)/6_stitch.md5
	$(call run,$(PNR) $(PNR_ARGS) flow/scan_stitch.tcl,6_stitch)

$(BUILD)/7_dplace.md5: $(BUILD)/6_stitch.odb flow/detail_place.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(BUILD)/7_dplace.odb: $(BUILD)/7_dplace.md5
	$(call run,$(PNR) $(PNR_ARGS) flow/detail_place.tcl,7_dplace)

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
scan_swap: $(BUILD)/4_scan_swap.odb
gplace:    $(BUILD)/5_gplace.odb
stitch:    $(BUILD)/6_stitch.odb
place:     $(BUILD)/7_dplace.odb

#------------------------------------------------------------------------------
# Equivalence of a layout netlist against the RTL
#------------------------------------------------------------------------------
equiv: $(BUILD)/$(EQUIV_STAGE).odb
	@echo "equiv $(EQUIV_STAGE)"
	@EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV) $(DESIGN) $(BUILD) $(EQUIV_STAGE) $(RTL_FILES)

#------------------------------------------------------------------------------
# Floorplan and scan checks
#------------------------------------------------------------------------------
check-floorplan: $(BUILD)/$(CHECK_STAGE).odb
	DEF=$(BUILD)/2_floorplan.def UTIL_TOLERANCE=1.0 $(PNR) $(PNR_ARGS) scripts/utilization.tcl
	DEF=$(BUILD)/$(CHECK_STAGE).def $(PNR) $(PNR_ARGS) scripts/check_floorplan.tcl
	python3 scripts/vt_share.py $(BUILD)/$(CHECK_STAGE).def

# Each check passes on the flow's layout and fails on a planted fault
check-scripts: check-floorplan
	@mkdir -p $(BUILD)/faults
	DEF=$(BUILD)/2_floorplan.def FAULT_DEF=$(BUILD)/faults/outline.def $(PNR) $(PNR_ARGS) tests/faults/outline_not_recomputed.tcl
	! DEF=$(BUILD)/faults/outline.def UTIL_TOLERANCE=1.0 $(PNR) $(PNR_ARGS) scripts/utilization.tcl
	DEF=$(BUILD)/7_dplace.def FAULT_DEF=$(BUILD)/faults/floorplan.def $(PNR) $(PNR_ARGS) tests/faults/floorplan_broken.tcl
	! DEF=$(BUILD)/faults/floorplan.def $(PNR) $(PNR_ARGS) scripts/check_floorplan.tcl
	python3 tests/faults/slvt_everywhere.py $(BUILD)/7_dplace.def $(BUILD)/faults/slvt.def
	! python3 scripts/vt_share.py $(BUILD)/faults/slvt.def
	@echo "check-scripts: each check failed on its planted fault"

# The global-placement stage stops on each planted fault, before it places
GPLACE_FAULTS := $(BUILD)/faults/gplace
check-gplace: $(BUILD)/4_scan_swap.odb
	@mkdir -p $(GPLACE_FAULTS)/sdc $(GPLACE_FAULTS)/unconstrained $(GPLACE_FAULTS)/unmatched $(GPLACE_FAULTS)/macro $(GPLACE_FAULTS)/supply
	python3 tests/faults/sdc_faults.py $(FUNC_SDC) $(GPLACE_FAULTS)/sdc
	cp $(BUILD)/4_scan_swap.odb $(GPLACE_FAULTS)/unconstrained/
	cp $(BUILD)/4_scan_swap.odb $(GPLACE_FAULTS)/unmatched/
	! FUNC_SDC=$(GPLACE_FAULTS)/sdc/unconstrained.sdc RESULT_DIR=$(GPLACE_FAULTS)/unconstrained $(PNR) $(PNR_ARGS) flow/place.tcl
	! FUNC_SDC=$(GPLACE_FAULTS)/sdc/unmatched.sdc RESULT_DIR=$(GPLACE_FAULTS)/unmatched $(PNR) $(PNR_ARGS) flow/place.tcl
	SOURCE_DB=$(BUILD)/4_scan_swap.odb FAULT_DB=$(GPLACE_FAULTS)/macro/4_scan_swap.odb $(PNR) $(PNR_ARGS) tests/faults/macro_in_notch.tcl
	! RESULT_DIR=$(GPLACE_FAULTS)/macro $(PNR) $(PNR_ARGS) flow/place.tcl
	SOURCE_DB=$(BUILD)/4_scan_swap.odb FAULT_DB=$(GPLACE_FAULTS)/supply/4_scan_swap.odb $(PNR) $(PNR_ARGS) tests/faults/open_supply.tcl
	! RESULT_DIR=$(GPLACE_FAULTS)/supply $(PNR) $(PNR_ARGS) flow/place.tcl
	@echo "check-gplace: the stage stopped on each planted fault"

#------------------------------------------------------------------------------
# Picture of the placed layout
#------------------------------------------------------------------------------
$(BUILD)/7_dplace.png: $(BUILD)/7_dplace.odb scripts/layout_image.tcl
	DEF=$(BUILD)/7_dplace.def IMAGE=$@ $(VIEWER) scripts/layout_image.tcl > $(BUILD)/7_dplace_image.log 2>&1

image: $(BUILD)/7_dplace.png

clean-flow:
	rm -rf $(BUILD)
