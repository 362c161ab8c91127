#==============================================================================
# Makefile: nemours_bc build from RTL to hand-off views
#==============================================================================
include tools/tools.mk

DESIGN      := nemours_bc
DESIGN_JSON ?= design.json
BUILD       ?= build/$(DESIGN)
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FUNC_SDC    := constraints/nemours_bc_func.sdc
SHIFT_SDC   := constraints/nemours_bc_shift.sdc
SETTINGS    := flow/settings.tcl
GDS_MERGE   ?= $(or $(PYTHON_EXE),python3)
EQUIV_STAGE ?= 7_dplace
CHECK_STAGE ?= 7_dplace

export RESULT_DIR := $(BUILD)

.PHONY: all synth floorplan pdn scan_swap gplace stitch place cts route eco final views equiv check-floorplan check-scripts check-gplace check-lanes check-clocks power-sources image clean-flow FORCE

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

$(BUILD)/8_cts.md5: $(BUILD)/7_dplace.odb flow/cts.tcl $(PNR_CTS_OPTIONS) $(SETTINGS) $(FUNC_SDC) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(BUILD)/8_cts.odb: $(BUILD)/8_cts.md5
	$(call run,$(PNR) $(PNR_ARGS) flow/cts.tcl,8_cts)

$(BUILD)/9_route.md5: $(BUILD)/8_cts.odb flow/route.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(BUILD)/9_route.odb: $(BUILD)/9_route.md5
	$(call run,$(PNR) $(PNR_ARGS) flow/route.tcl,9_route)

# The ECO stage always runs after routing, and changes nothing on a clean layout
$(BUILD)/final.md5: $(BUILD)/9_route.odb flow/eco.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.spef &: $(BUILD)/final.md5
	$(call run,$(PNR) $(PNR_ARGS) flow/eco.tcl,10_eco)

$(BUILD)/final.gds.md5: $(BUILD)/final.def flow/merge_gds.py FORCE
	$(call stamp,$(GDS_MERGE))
$(BUILD)/final.gds: $(BUILD)/final.gds.md5
	$(call run,$(GDS_MERGE) flow/merge_gds.py $(BUILD)/final.def $@,11_gds)

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
scan_swap: $(BUILD)/4_scan_swap.odb
gplace:    $(BUILD)/5_gplace.odb
stitch:    $(BUILD)/6_stitch.odb
place:     $(BUILD)/7_dplace.odb
cts:       $(BUILD)/8_cts.odb
route:     $(BUILD)/9_route.odb
eco:       $(BUILD)/final.odb
final:     $(BUILD)/final.def $(BUILD)/final.gds

#------------------------------------------------------------------------------
# Hand-off views
#------------------------------------------------------------------------------
VIEWS      := build/views
VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef \
              $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib

$(VIEWS)/views.md5: $(BUILD)/final.odb $(BUILD)/final.gds flow/views.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))

# The timing models come from an SDC without driving cells, which would be
# counted into every arc, and each corner is written in a session of its own
$(VIEW_FILES) &: $(VIEWS)/views.md5
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.gds $(VIEWS)/$(DESIGN).gds
	cp $(FUNC_SDC) $(VIEWS)/$(DESIGN)_func.sdc
	cp $(SHIFT_SDC) $(VIEWS)/$(DESIGN)_shift.sdc
	grep -v set_driving_cell $(FUNC_SDC) > $(VIEWS)/$(DESIGN)_model.sdc
	VIEWS=$(VIEWS) $(PNR) $(PNR_ARGS) flow/views.tcl > $(BUILD)/12_views.log 2>&1 || { tail -25 $(BUILD)/12_views.log; exit 1; }
	VIEWS=$(VIEWS) VIEW_CORNER=ff $(PNR) $(PNR_ARGS) flow/views.tcl > $(BUILD)/12_views_ff.log 2>&1 || { tail -25 $(BUILD)/12_views_ff.log; exit 1; }
	VIEWS=$(VIEWS) VIEW_CORNER=ss $(PNR) $(PNR_ARGS) flow/views.tcl > $(BUILD)/12_views_ss.log 2>&1 || { tail -25 $(BUILD)/12_views_ss.log; exit 1; }

views: $(VIEW_FILES)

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
# Clock and lane checks on the routed layout
#------------------------------------------------------------------------------
check-clocks: $(BUILD)/final.odb
	DB=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef CORNER=slow $(PNR) $(PNR_ARGS) scripts/clock_report.tcl | grep -v '^read\|^\[\|^wrote\|^generated-by'
	DB=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef CORNER=fast $(PNR) $(PNR_ARGS) scripts/clock_report.tcl | grep -v '^read\|^\[\|^wrote\|^generated-by'

# Each corner in a run of its own; the last run shows that the check fails
# on a bar above every lane's slack
LANE_RUN = DB=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef $(PNR) $(PNR_ARGS) scripts/lane_slack.tcl

check-lanes: $(BUILD)/final.odb
	@CORNER=slow $(LANE_RUN) > $(BUILD)/lane_slack_slow.log 2>&1 || { grep '^lane' $(BUILD)/lane_slack_slow.log; exit 1; }
	@grep '^lane' $(BUILD)/lane_slack_slow.log
	@CORNER=fast $(LANE_RUN) > $(BUILD)/lane_slack_fast.log 2>&1 || { grep '^lane' $(BUILD)/lane_slack_fast.log; exit 1; }
	@grep '^lane' $(BUILD)/lane_slack_fast.log
	@! CORNER=slow LANE_SLACK_LEAST=400 $(LANE_RUN) > $(BUILD)/lane_slack_fault.log 2>&1
	@grep '^lane_slack' $(BUILD)/lane_slack_fault.log
	@echo "check-lanes: the check failed on a bar of 400 ps"

# Feed points of the IR-drop check, where the chip's M8 straps cross the M7 straps
$(BUILD)/power_sources.toml: $(BUILD)/final.odb scripts/power_sources.tcl
	DB=$(BUILD)/final.odb OUT=$@ $(PNR) $(PNR_ARGS) scripts/power_sources.tcl > $(BUILD)/power_sources.log 2>&1

power-sources: $(BUILD)/power_sources.toml

#------------------------------------------------------------------------------
# Pictures of the layout
#------------------------------------------------------------------------------
$(BUILD)/7_dplace.png: $(BUILD)/7_dplace.odb scripts/layout_image.tcl
	DEF=$(BUILD)/7_dplace.def IMAGE=$@ $(VIEWER) scripts/layout_image.tcl > $(BUILD)/7_dplace_image.log 2>&1

doc/layout.png: $(BUILD)/final.def scripts/routed_image.tcl
	DEF=$(BUILD)/final.def IMAGE=$@ $(VIEWER) scripts/routed_image.tcl > $(BUILD)/final_image.log 2>&1

image: doc/layout.png

clean-flow:
	rm -rf $(BUILD)

#------------------------------------------------------------------------------
# Reference model, testbench and sign-off on the sources
#------------------------------------------------------------------------------
SIGNOFF     := signoff
SIGNOFF_J   ?= 8
KIT_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODELS := tb/models/fakeram7_256x256.sv tb/models/fakeram7_64x256.sv
RTL_CELLS   := $(SIM_LIBRARY) $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SIM_LIBRARY) $(KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v

.PHONY: check-model function early xcheck bench-faults scan-sim check-depth ci signoff

check-model:
	python3 tests/check_model.py

function:
	$(SIGNOFF) run signoff/nemours_bc.toml --only lock,design,bench,coverage,mutants --out build/signoff_function -j $(SIGNOFF_J)

early: $(BUILD)/5_gplace.odb
	$(SIGNOFF) run signoff/nemours_bc.toml --early $(BUILD)/5_gplace.def --out build/signoff_early -j $(SIGNOFF_J)

#------------------------------------------------------------------------------
# Four-state check of the control outputs after reset
#------------------------------------------------------------------------------
# The check passes on the RTL and fails on a copy with a register left
# without its reset
XCHECK_RUN = $(SIM) $(SIM_ARGS) $(RTL_FILES) $(SRAM_MODELS) $(RTL_CELLS) tb/nbc_xcheck_tb.sv $(SIM_TOP) nbc_xcheck_tb

xcheck:
	@mkdir -p build/xcheck
	@$(XCHECK_RUN) > build/xcheck/run.log 2>&1 || { tail -20 build/xcheck/run.log; exit 1; }
	@grep "XCHECK PASS" build/xcheck/run.log
	@rm -rf build/xcheck/fault && mkdir -p build/xcheck/fault && cp -r rtl tb build/xcheck/fault/
	@cd build/xcheck/fault && patch -p1 -s < $(CURDIR)/tests/faults/xcheck_count_unreset.patch
	@cd build/xcheck/fault && ! $(XCHECK_RUN) > run.log 2>&1
	@grep "XCHECK FAIL" build/xcheck/fault/run.log
	@echo "xcheck: passed, and failed on the planted fault"

#------------------------------------------------------------------------------
# Testbench reset rule on a planted fault
#------------------------------------------------------------------------------
# The core_reset run, with its long reset and short pulses, must fail on a
# copy whose reset synchronizer has one stage too many
BENCH_FAULTS = build/bench_faults
BENCH_RUN    = $(SIM) $(SIM_ARGS) $(RTL_FILES) $(SRAM_MODELS) $(RTL_CELLS) tb/nbc_tb.sv $(SIM_TOP) nbc_tb

bench-faults:
	@rm -rf $(BENCH_FAULTS) && mkdir -p $(BENCH_FAULTS)/tests && cp -r rtl tb $(BENCH_FAULTS)/ && cp -r tests/cases $(BENCH_FAULTS)/tests/
	@cd $(BENCH_FAULTS) && patch -p1 -s < $(CURDIR)/tests/faults/reset_sync_late.patch
	@cd $(BENCH_FAULTS) && ! $(BENCH_RUN) +test=core_reset +pclk_ns=2.5 +load_pclk=clk > run.log 2>&1
	@grep "BENCH FAIL core_reset: .* while the core is in reset" $(BENCH_FAULTS)/run.log
	@echo "bench-faults: the reset rule failed on the late reset synchronizer"

#------------------------------------------------------------------------------
# Scan shift through every chain of the final netlist
#------------------------------------------------------------------------------
SCAN_DIR = build/scan
SCAN_RUN = $(SIM) $(SIM_ARGS) $(SIM_NETLIST) $(SCAN_DIR)/cells.v $(SCAN_DIR)/macros.v tb/nbc_scan_tb.sv $(SIM_TOP) nbc_scan_tb

scan-sim: $(BUILD)/final.odb
	@python3 scripts/scan_prep.py --chains $(BUILD)/6_stitch_chains.txt --netlist $(BUILD)/final.v --cells $(KIT_CELLS) --out $(SCAN_DIR)
	@$(SCAN_RUN) $(SCAN_DIR)/netlist.v > $(SCAN_DIR)/run.log 2>&1 || { tail -20 $(SCAN_DIR)/run.log; exit 1; }
	@grep "^SCAN" $(SCAN_DIR)/run.log
	@python3 tests/faults/scan_chain_cut.py $(BUILD)/6_stitch_chains.txt $(SCAN_DIR)/netlist.v $(SCAN_DIR)/netlist_cut.v
	@! $(SCAN_RUN) $(SCAN_DIR)/netlist_cut.v > $(SCAN_DIR)/run_cut.log 2>&1
	@grep "SCAN FAIL" $(SCAN_DIR)/run_cut.log
	@echo "scan-sim: passed, and failed on the planted fault"

#------------------------------------------------------------------------------
# Pipeline depth from weight address to accumulator
#------------------------------------------------------------------------------
DEPTH_NETLIST ?= $(BUILD)/1_synth.v

check-depth: $(DEPTH_NETLIST)
	@python3 scripts/pipeline_depth.py $(DEPTH_NETLIST) > build/pipeline_depth.log 2>&1 || { tail -3 build/pipeline_depth.log; exit 1; }
	@tail -1 build/pipeline_depth.log
	@! python3 scripts/pipeline_depth.py --most 4 $(DEPTH_NETLIST) > build/pipeline_depth_fault.log 2>&1
	@tail -1 build/pipeline_depth_fault.log
	@echo "check-depth: the check failed on a bar of 4 stages"

#------------------------------------------------------------------------------
# Checks of every landing
#------------------------------------------------------------------------------
CI_STEPS := check-model function gplace early place check-floorplan check-scripts check-gplace xcheck bench-faults check-depth

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	if $(MAKE) --no-print-directory equiv EQUIV_STAGE=5_gplace; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: equiv failed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed = 0

#------------------------------------------------------------------------------
# Sign-off: the whole layout, the views, the command and the project checks
#------------------------------------------------------------------------------
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=

signoff: final views
	@status=0; \
	$(SIGNOFF) run signoff/nemours_bc.toml -j $(SIGNOFF_J) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-lanes check-clocks scan-sim xcheck check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-depth DEPTH_NETLIST=$(BUILD)/final.v || status=1; \
	exit $$status
