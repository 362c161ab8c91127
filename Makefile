#==============================================================================
# Makefile: nemours_bc build from RTL to hand-off views
#==============================================================================
include tools/tools.mk

# The flow's platform files (the ASAP7 kit's LEF, Liberty and KLayout
# technology) are read from the flow's install; the environment may name
# another
export FLOW_HOME ?= /opt/orfs/flow

DESIGN      := nemours_bc
DESIGN_JSON ?= design.json
BUILD       ?= build/$(DESIGN)
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FUNC_SDC    := constraints/nemours_bc_func.sdc
SHIFT_SDC   := constraints/nemours_bc_shift.sdc
SETTINGS    := flow/settings.tcl
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
EQUIV_STAGE ?= 7_dplace
CHECK_STAGE ?= 7_dplace

export RESULT_DIR := $(BUILD)

.PHONY: all synth floorplan pdn scan_swap gplace spares stitch place cts route final views check-views probe-model-arcs equiv check-floorplan check-scripts check-gplace check-lanes check-clocks path-report lane-table scan-hops power-sources image clean-flow FORCE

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
# FLOW_HELD=1 takes the stage rules away, so that checks of another build
# folder (ECO 1's) read its files as they are and never make them
ifndef FLOW_HELD
$(BUILD)/1_synth.md5: $(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) FORCE
	$(call stamp,$(SYNTH) $(SYNTH_SCRIPT))
$(BUILD)/1_synth.v: $(BUILD)/1_synth.md5
	$(call run,$(SYNTH) $(SYNTH_SCRIPT) $(DESIGN) $(BUILD) $(FUNC_SDC) $(RTL_FILES),1_synth)

$(BUILD)/2_floorplan.md5: $(BUILD)/1_synth.v flow/floorplan.tcl flow/pins_release_1_4.tcl $(SETTINGS) $(FUNC_SDC) FORCE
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

$(BUILD)/5_gplace.md5: $(BUILD)/4_scan_swap.odb flow/place.tcl $(PNR_PLACE_OPTIONS) $(SETTINGS) $(FUNC_SDC) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(BUILD)/5_gplace.odb: $(BUILD)/5_gplace.md5
	$(call run,$(PNR) $(PNR_ARGS) flow/place.tcl,5_gplace)

$(BUILD)/5_spares.md5: $(BUILD)/5_gplace.odb flow/spares.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(BUILD)/5_spares.odb: $(BUILD)/5_spares.md5
	$(call run,$(PNR) $(PNR_ARGS) flow/spares.tcl,5_spares)

$(BUILD)/6_stitch.md5: $(BUILD)/5_spares.odb flow/scan_stitch.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(BUILD)/6_stitch.odb: $(BUILD)/6_stitch.md5
	$(call run,$(PNR) $(PNR_ARGS) flow/scan_stitch.tcl,6_stitch)

$(BUILD)/7_dplace.md5: $(BUILD)/6_stitch.odb flow/detail_place.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(BUILD)/7_dplace.odb: $(BUILD)/7_dplace.md5
	$(call run,$(PNR) $(PNR_ARGS) flow/detail_place.tcl,7_dplace)

$(BUILD)/8_cts.md5: $(BUILD)/7_dplace.odb flow/cts.tcl flow/scan_restitch.tcl $(PNR_CTS_OPTIONS) $(SETTINGS) $(FUNC_SDC) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(BUILD)/8_cts.odb: $(BUILD)/8_cts.md5
	$(call run,$(PNR) $(PNR_ARGS) flow/cts.tcl,8_cts)
$(BUILD)/8_cts_chains.txt: $(BUILD)/8_cts.odb ;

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
	$(call stamp,$(KLAYOUT_PYTHON))
$(BUILD)/final.gds: $(BUILD)/final.gds.md5
	$(call run,$(KLAYOUT_PYTHON) flow/merge_gds.py $(BUILD)/final.def $@,11_gds)
endif

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
scan_swap: $(BUILD)/4_scan_swap.odb
gplace:    $(BUILD)/5_gplace.odb
spares:    $(BUILD)/5_spares.odb
stitch:    $(BUILD)/6_stitch.odb
place:     $(BUILD)/7_dplace.odb
cts:       $(BUILD)/8_cts.odb
route:     $(BUILD)/9_route.odb
final:     $(BUILD)/final.def $(BUILD)/final.gds

#------------------------------------------------------------------------------
# Hand-off views
#------------------------------------------------------------------------------
VIEWS      := build/views
VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef \
              $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib \
              $(VIEWS)/$(DESIGN)_ss_arrival.tcl $(VIEWS)/$(DESIGN)_ff_arrival.tcl \
              $(VIEWS)/$(DESIGN)_shift_ss.lib $(VIEWS)/$(DESIGN)_shift_ff.lib \
              $(VIEWS)/$(DESIGN)_shift_ss_arrival.tcl $(VIEWS)/$(DESIGN)_shift_ff_arrival.tcl \
              $(VIEWS)/$(DESIGN)_chains.txt

$(VIEWS)/views.md5: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/8_cts_chains.txt flow/views.tcl flow/abstract_pins.py $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))

# The timing models come from an SDC without driving cells, which would be
# counted into every arc, and each corner is written in a session of its own.
$(VIEW_FILES) &: $(VIEWS)/views.md5
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.gds $(VIEWS)/$(DESIGN).gds
	cp $(BUILD)/8_cts_chains.txt $(VIEWS)/$(DESIGN)_chains.txt
	cp $(FUNC_SDC) $(VIEWS)/$(DESIGN)_func.sdc
	cp $(SHIFT_SDC) $(VIEWS)/$(DESIGN)_shift.sdc
	grep -v set_driving_cell $(FUNC_SDC) > $(VIEWS)/$(DESIGN)_model.sdc
	grep -v set_driving_cell $(SHIFT_SDC) > $(VIEWS)/$(DESIGN)_model_shift.sdc
	VIEWS=$(VIEWS) $(PNR) $(PNR_ARGS) flow/views.tcl > $(BUILD)/12_views.log 2>&1 || { tail -25 $(BUILD)/12_views.log; exit 1; }
	python3 flow/abstract_pins.py --abstract $(VIEWS)/$(DESIGN).lef --exact $(VIEWS)/$(DESIGN)_exact.lef > $(BUILD)/12_views_pins.log \
	    || { cat $(BUILD)/12_views_pins.log; exit 1; }
	rm $(VIEWS)/$(DESIGN)_exact.lef
	VIEWS=$(VIEWS) VIEW_CORNER=ff $(PNR) $(PNR_ARGS) flow/views.tcl > $(BUILD)/12_views_ff.log 2>&1 || { tail -25 $(BUILD)/12_views_ff.log; exit 1; }
	VIEWS=$(VIEWS) VIEW_CORNER=ss $(PNR) $(PNR_ARGS) flow/views.tcl > $(BUILD)/12_views_ss.log 2>&1 || { tail -25 $(BUILD)/12_views_ss.log; exit 1; }
	VIEWS=$(VIEWS) VIEW_CORNER=ff VIEW_MODE=shift $(PNR) $(PNR_ARGS) flow/views.tcl > $(BUILD)/12_views_shift_ff.log 2>&1 \
	    || { tail -25 $(BUILD)/12_views_shift_ff.log; exit 1; }
	VIEWS=$(VIEWS) VIEW_CORNER=ss VIEW_MODE=shift $(PNR) $(PNR_ARGS) flow/views.tcl > $(BUILD)/12_views_shift_ss.log 2>&1 \
	    || { tail -25 $(BUILD)/12_views_shift_ss.log; exit 1; }

views: $(VIEW_FILES)

#------------------------------------------------------------------------------
# Hand-off views as the chip's top level takes them
#------------------------------------------------------------------------------
# The kit's technology LEF has the OVERLAP layer only as a comment, so the
# abstract is read after a copy that declares it, as the top must do. Each
# corner is timed alone, the block flat and its timing model under a
# one-instance top, both without CRPR: a port path at the top shares no clock
# path inside the block with the budget's reference register. The block is
# timed once more with CRPR to show its credit, which is not judged. Each
# check also runs once on a planted fault: a pin moved in a copy of the
# abstract, which the GDS labels then miss too, an arc dropped from a copy of
# the SS model, and the bound of rst_n dropped from a copy of the SDC. A trial
# top level routes a wire to every pin of the abstract, and once to those of
# a copy with obstructions over a sample pin, which it must fail on.
VIEW_CHECK   := build/check_views
KIT_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
OVERLAP_LEF  := $(VIEW_CHECK)/tech_overlap.lef
VIEW_TOP     := $(VIEW_CHECK)/$(DESIGN)_top.v
PORT_TIMING   = $(PNR) $(PNR_ARGS) scripts/port_timing.tcl
FLAT_TIMING   = NETLIST=$(BUILD)/final.v SPEF=$(BUILD)/final.spef $(PORT_TIMING)
MODEL_TIMING  = WRAPPER=$(VIEW_TOP) $(PORT_TIMING)
ABSTRACT_RUN  = $(PNR) $(PNR_ARGS) scripts/abstract_facts.tcl
TOP_TRIAL     = TECH_LEF=$(OVERLAP_LEF) WRAPPER=$(VIEW_TOP) $(PNR) $(PNR_ARGS) scripts/top_trial.tcl

check-views: $(BUILD)/final.odb $(VIEW_FILES)
	@$(MAKE) --no-print-directory check-input-cones
	@rm -rf $(VIEW_CHECK) && mkdir -p $(VIEW_CHECK)/fault
	@sed -e 's/^#\(LAYER OVERLAP\)$$/\1/' -e 's/^#\(  TYPE OVERLAP ;\)$$/\1/' -e 's/^#\(END OVERLAP\)$$/\1/' \
	    $(KIT_TECH_LEF) > $(OVERLAP_LEF)
	@test "$$(grep -c '^LAYER OVERLAP$$' $(OVERLAP_LEF))" = 1 || { echo "check-views: no OVERLAP layer to enable in $(KIT_TECH_LEF)"; exit 1; }
	@python3 scripts/view_ports.py $(VIEWS)/$(DESIGN).v --wrapper $(VIEW_TOP)
	@LEF=$(VIEWS)/$(DESIGN).lef TECH_LEF=$(OVERLAP_LEF) OUT=$(VIEW_CHECK)/abstract.txt $(ABSTRACT_RUN) > $(VIEW_CHECK)/abstract.log 2>&1 \
	    || { tail -5 $(VIEW_CHECK)/abstract.log; exit 1; }
	@DB=$(BUILD)/final.odb OUT=$(VIEW_CHECK)/layout.txt $(ABSTRACT_RUN) > $(VIEW_CHECK)/layout.log 2>&1 \
	    || { tail -5 $(VIEW_CHECK)/layout.log; exit 1; }
	@for corner in ss ff; do \
	  CORNER=$$corner CRPR=0 SDC=$(FUNC_SDC) EXCEPTIONS=1 OUT=$(VIEW_CHECK)/flat_$$corner.txt \
	    $(FLAT_TIMING) > $(VIEW_CHECK)/flat_$$corner.log 2>&1 || { tail -5 $(VIEW_CHECK)/flat_$$corner.log; exit 1; }; \
	  CORNER=$$corner CRPR=1 SDC=$(FUNC_SDC) OUT=$(VIEW_CHECK)/flat_$${corner}_crpr.txt \
	    $(FLAT_TIMING) > $(VIEW_CHECK)/flat_$${corner}_crpr.log 2>&1 || { tail -5 $(VIEW_CHECK)/flat_$${corner}_crpr.log; exit 1; }; \
	  CORNER=$$corner CRPR=0 SDC=$(FUNC_SDC) MODEL=$(VIEWS)/$(DESIGN)_$$corner.lib ARRIVAL=$(VIEWS)/$(DESIGN)_$${corner}_arrival.tcl \
	    OUT=$(VIEW_CHECK)/model_$$corner.txt $(MODEL_TIMING) > $(VIEW_CHECK)/model_$$corner.log 2>&1 \
	    || { tail -5 $(VIEW_CHECK)/model_$$corner.log; exit 1; }; \
	  CORNER=$$corner CRPR=0 SDC=$(SHIFT_SDC) EXCEPTIONS=1 OUT=$(VIEW_CHECK)/flat_shift_$$corner.txt \
	    $(FLAT_TIMING) > $(VIEW_CHECK)/flat_shift_$$corner.log 2>&1 || { tail -5 $(VIEW_CHECK)/flat_shift_$$corner.log; exit 1; }; \
	  CORNER=$$corner CRPR=1 SDC=$(SHIFT_SDC) OUT=$(VIEW_CHECK)/flat_shift_$${corner}_crpr.txt \
	    $(FLAT_TIMING) > $(VIEW_CHECK)/flat_shift_$${corner}_crpr.log 2>&1 || { tail -5 $(VIEW_CHECK)/flat_shift_$${corner}_crpr.log; exit 1; }; \
	  CORNER=$$corner CRPR=0 SDC=$(SHIFT_SDC) MODEL=$(VIEWS)/$(DESIGN)_shift_$$corner.lib \
	    ARRIVAL=$(VIEWS)/$(DESIGN)_shift_$${corner}_arrival.tcl OUT=$(VIEW_CHECK)/model_shift_$$corner.txt \
	    $(MODEL_TIMING) > $(VIEW_CHECK)/model_shift_$$corner.log 2>&1 || { tail -5 $(VIEW_CHECK)/model_shift_$$corner.log; exit 1; }; \
	done

	@python3 tests/faults/abstract_pin_moved.py $(VIEWS)/$(DESIGN).lef $(VIEW_CHECK)/fault/$(DESIGN).lef
	@LEF=$(VIEW_CHECK)/fault/$(DESIGN).lef TECH_LEF=$(OVERLAP_LEF) OUT=$(VIEW_CHECK)/fault/abstract.txt $(ABSTRACT_RUN) \
	    > $(VIEW_CHECK)/fault/abstract.log 2>&1 || { tail -5 $(VIEW_CHECK)/fault/abstract.log; exit 1; }
	@! python3 scripts/check_abstract.py --lef $(VIEW_CHECK)/fault/$(DESIGN).lef --lef-facts $(VIEW_CHECK)/fault/abstract.txt \
	    --db-facts $(VIEW_CHECK)/layout.txt --netlist $(VIEWS)/$(DESIGN).v > $(VIEW_CHECK)/fault/check_abstract.log 2>&1
	@grep -o 'pclk on M4 at ([0-9.]*, [0-9.]*), [0-9.]* um from the west edge' $(VIEW_CHECK)/fault/check_abstract.log
	@python3 tests/faults/abstract_pin_blocked.py $(VIEWS)/$(DESIGN).lef $(VIEW_CHECK)/fault/blocked.lef
	@! python3 scripts/check_abstract.py --lef $(VIEW_CHECK)/fault/blocked.lef --lef-facts $(VIEW_CHECK)/abstract.txt \
	    --db-facts $(VIEW_CHECK)/layout.txt --netlist $(VIEWS)/$(DESIGN).v > $(VIEW_CHECK)/fault/check_blocked.log 2>&1
	@grep -o 's_axis_tdata\[0\] on M4: 1 obstructions between it and the notch edge' $(VIEW_CHECK)/fault/check_blocked.log
	@! python3 scripts/check_gds.py --gds $(VIEWS)/$(DESIGN).gds --lef-facts $(VIEW_CHECK)/fault/abstract.txt \
	    > $(VIEW_CHECK)/fault/check_gds.log 2>&1
	@grep -o 'pins without a label on their shape, 1: pclk' $(VIEW_CHECK)/fault/check_gds.log
	@python3 tests/faults/model_arc_dropped.py $(VIEWS)/$(DESIGN)_ss.lib $(VIEW_CHECK)/fault/$(DESIGN)_ss.lib
	@CORNER=ss CRPR=0 SDC=$(FUNC_SDC) MODEL=$(VIEW_CHECK)/fault/$(DESIGN)_ss.lib ARRIVAL=$(VIEWS)/$(DESIGN)_ss_arrival.tcl OUT=$(VIEW_CHECK)/fault/model_ss.txt \
	    $(MODEL_TIMING) > $(VIEW_CHECK)/fault/model_ss.log 2>&1 || { tail -5 $(VIEW_CHECK)/fault/model_ss.log; exit 1; }
	@! python3 scripts/check_port_timing.py --report $(VIEW_CHECK)/fault/port_timing.rpt \
	    --corner ss $(VIEW_CHECK)/flat_ss.txt $(VIEW_CHECK)/fault/model_ss.txt --resets ss $(VIEW_CHECK)/flat_ss.txt.resets \
	    --exceptions func $(VIEW_CHECK)/flat_ss.txt.exceptions > $(VIEW_CHECK)/fault/check_port_timing.log 2>&1
	@grep -o 'ss m_axis_tready setup missing on the model side' $(VIEW_CHECK)/fault/check_port_timing.log
	@sed '/^set_max_delay .*-from \[get_ports rst_n\]/d' $(FUNC_SDC) > $(VIEW_CHECK)/fault/reset_unbounded.sdc
	@CORNER=ss CRPR=0 SDC=$(VIEW_CHECK)/fault/reset_unbounded.sdc OUT=$(VIEW_CHECK)/fault/flat_ss.txt $(FLAT_TIMING) \
	    > $(VIEW_CHECK)/fault/flat_ss.log 2>&1 || { tail -5 $(VIEW_CHECK)/fault/flat_ss.log; exit 1; }
	@! python3 scripts/check_port_timing.py --report $(VIEW_CHECK)/fault/reset_timing.rpt \
	    --corner ss $(VIEW_CHECK)/fault/flat_ss.txt $(VIEW_CHECK)/model_ss.txt --resets ss $(VIEW_CHECK)/fault/flat_ss.txt.resets \
	    --exceptions func $(VIEW_CHECK)/flat_ss.txt.exceptions > $(VIEW_CHECK)/fault/check_reset_timing.log 2>&1
	@grep -o 'ss rst_n reaches [^ ]* [^ ]* without a max-delay exception with -ignore_clock_latency' \
	    $(VIEW_CHECK)/fault/check_reset_timing.log
	@python3 tests/faults/abstract_pin_covered.py $(VIEWS)/$(DESIGN).lef $(VIEW_CHECK)/fault/covered.lef
	@LEF=$(VIEW_CHECK)/fault/covered.lef OUT=$(VIEW_CHECK)/fault/top_trial.txt $(TOP_TRIAL) > $(VIEW_CHECK)/fault/top_trial.log 2>&1 \
	    || { tail -5 $(VIEW_CHECK)/fault/top_trial.log; exit 1; }
	@grep '^top_trial: FAIL' $(VIEW_CHECK)/fault/top_trial.txt
	@echo "check-views: the abstract, GDS, port timing, reset and top routing checks failed on their planted faults"

	@LEF=$(VIEWS)/$(DESIGN).lef OUT=$(VIEW_CHECK)/top_trial.txt $(TOP_TRIAL) > $(VIEW_CHECK)/top_trial.log 2>&1 \
	    || { tail -5 $(VIEW_CHECK)/top_trial.log; exit 1; }

	@status=0; \
	cat $(VIEW_CHECK)/top_trial.txt; grep -q '^top_trial: PASS' $(VIEW_CHECK)/top_trial.txt || status=1; \
	python3 scripts/check_abstract.py --lef $(VIEWS)/$(DESIGN).lef --lef-facts $(VIEW_CHECK)/abstract.txt \
	    --db-facts $(VIEW_CHECK)/layout.txt --netlist $(VIEWS)/$(DESIGN).v || status=1; \
	python3 scripts/check_gds.py --gds $(VIEWS)/$(DESIGN).gds --lef-facts $(VIEW_CHECK)/abstract.txt || status=1; \
	python3 scripts/check_port_timing.py --report $(VIEW_CHECK)/port_timing.rpt \
	    --corner ss $(VIEW_CHECK)/flat_ss.txt $(VIEW_CHECK)/model_ss.txt \
	    --corner ff $(VIEW_CHECK)/flat_ff.txt $(VIEW_CHECK)/model_ff.txt \
	    --corner shift_ss $(VIEW_CHECK)/flat_shift_ss.txt $(VIEW_CHECK)/model_shift_ss.txt \
	    --corner shift_ff $(VIEW_CHECK)/flat_shift_ff.txt $(VIEW_CHECK)/model_shift_ff.txt \
	    --crpr ss $(VIEW_CHECK)/flat_ss_crpr.txt --crpr ff $(VIEW_CHECK)/flat_ff_crpr.txt \
	    --crpr shift_ss $(VIEW_CHECK)/flat_shift_ss_crpr.txt --crpr shift_ff $(VIEW_CHECK)/flat_shift_ff_crpr.txt \
	    --resets ss $(VIEW_CHECK)/flat_ss.txt.resets --resets ff $(VIEW_CHECK)/flat_ff.txt.resets \
	    --resets shift_ss $(VIEW_CHECK)/flat_shift_ss.txt.resets --resets shift_ff $(VIEW_CHECK)/flat_shift_ff.txt.resets \
	    --exceptions func $(VIEW_CHECK)/flat_ss.txt.exceptions \
	    --exceptions shift $(VIEW_CHECK)/flat_shift_ss.txt.exceptions || status=1; \
	exit $$status

# The timing models leave out arcs from one output pin to another, so no cell
# with such an arc may sit between an input and its first registers. The
# check runs on the hand-off netlist, then on a copy with a full adder
# planted after s_axis_tdata[32], which it must fail on.
.PHONY: check-input-cones
CONE_CHECK   := build/check_input_cones
CONE_NETLIST ?= $(VIEWS)/$(DESIGN).v
CONE_RUN      = SDC=$(FUNC_SDC) $(PNR) $(PNR_ARGS) scripts/check_input_cones.tcl

check-input-cones: $(CONE_NETLIST)
	@rm -rf $(CONE_CHECK) && mkdir -p $(CONE_CHECK)
	@status=0; \
	NETLIST=$(CONE_NETLIST) OUT=$(CONE_CHECK)/cones.txt $(CONE_RUN) > $(CONE_CHECK)/cones.log 2>&1 || status=1; \
	grep -q '^check_input_cones: \(PASS\|FAIL\)' $(CONE_CHECK)/cones.log || { tail -5 $(CONE_CHECK)/cones.log; exit 1; }; \
	grep -e '->' -e '^check_input_cones:' $(CONE_CHECK)/cones.txt; \
	python3 tests/faults/cone_adder.py $(CONE_NETLIST) $(CONE_CHECK)/fault.v || exit 1; \
	! NETLIST=$(CONE_CHECK)/fault.v OUT=$(CONE_CHECK)/fault.txt $(CONE_RUN) > $(CONE_CHECK)/fault.log 2>&1 || exit 1; \
	grep 's_axis_tdata\[32\] .* cone_fault_adder (FAx1_ASAP7_75t_R CON->SN)' $(CONE_CHECK)/fault.txt || exit 1; \
	grep '^check_input_cones: FAIL .*s_axis_tdata\[32\]' $(CONE_CHECK)/fault.txt || exit 1; \
	echo "check-input-cones: the check failed on its planted fault"; \
	exit $$status

# A probe, not a check: each input's slack in the model writer's own session,
# with the cells' output-to-output arcs timed and disabled, against a model
# written with them disabled. Unchanged model arcs where the session's slack
# moves show that the writer leaves those arcs out.
ARC_PROBE := build/model_arc_probe

probe-model-arcs: $(BUILD)/final.odb $(VIEW_FILES)
	@mkdir -p $(ARC_PROBE)
	@for corner in ss ff; do \
	  CORNER=$$corner SDC=$(VIEWS)/$(DESIGN)_model.sdc OUT=$(ARC_PROBE)/slack_$$corner.txt MODEL_OUT=$(ARC_PROBE)/$(DESIGN)_$$corner.lib \
	    $(PNR) $(PNR_ARGS) scripts/model_arc_probe.tcl > $(ARC_PROBE)/probe_$$corner.log 2>&1 \
	    || { tail -5 $(ARC_PROBE)/probe_$$corner.log; exit 1; }; \
	  grep '^model_arc_probe' $(ARC_PROBE)/probe_$$corner.log; \
	  python3 scripts/model_arc_probe.py --slack $(ARC_PROBE)/slack_$$corner.txt \
	    --model $(VIEWS)/$(DESIGN)_$$corner.lib --probe $(ARC_PROBE)/$(DESIGN)_$$corner.lib || exit 1; \
	done

#------------------------------------------------------------------------------
# Block timing flat in the trial top level
#------------------------------------------------------------------------------
# A measurement, kept out of CI: the block alone and flat under the routed
# trial top, with the top's extracted wires and the block's SDC at the top's
# ports, for hold at FF in both modes and setup at SS. It reads the build's
# files as they are and builds none of them. A run stops on a file it cannot
# read or on nets left without parasitics, and the last run shows this on a
# top SPEF with every second net dropped.
.PHONY: flat-top-timing
FLAT_TOP   := build/flat_top
FLAT_PARTS := ff_func ff_shift ss_func
FLAT_RUN    = NETLIST=$(BUILD)/final.v SPEF=$(BUILD)/final.spef $(PNR) $(PNR_ARGS) scripts/flat_top_timing.tcl
FLAT_WIRES  = WRAPPER=$(FLAT_TOP)/$(DESIGN)_top.v TOP_SPEF=$(FLAT_TOP)/top.spef

flat-top-timing:
	@for file in $(BUILD)/final.v $(BUILD)/final.spef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).lef; do \
	  test -r $$file || { echo "flat-top-timing: no file $$file"; exit 1; }; \
	done
	@rm -rf $(FLAT_TOP) && mkdir -p $(FLAT_TOP)/fault
	@sed -e 's/^#\(LAYER OVERLAP\)$$/\1/' -e 's/^#\(  TYPE OVERLAP ;\)$$/\1/' -e 's/^#\(END OVERLAP\)$$/\1/' \
	    $(KIT_TECH_LEF) > $(FLAT_TOP)/tech_overlap.lef
	@python3 scripts/view_ports.py $(VIEWS)/$(DESIGN).v --wrapper $(FLAT_TOP)/$(DESIGN)_top.v
	@TOP_WIRES=$(FLAT_TOP)/top LEF=$(VIEWS)/$(DESIGN).lef TECH_LEF=$(FLAT_TOP)/tech_overlap.lef WRAPPER=$(FLAT_TOP)/$(DESIGN)_top.v \
	    OUT=$(FLAT_TOP)/top_trial.txt $(PNR) $(PNR_ARGS) scripts/top_trial.tcl > $(FLAT_TOP)/top_trial.log 2>&1 \
	    || { tail -5 $(FLAT_TOP)/top_trial.log; exit 1; }
	@grep '^top_trial: PASS' $(FLAT_TOP)/top_trial.txt
	@for part in $(FLAT_PARTS); do \
	  corner=$${part%_*}; sdc=$$(test $${part#*_} = func && echo $(FUNC_SDC) || echo $(SHIFT_SDC)); \
	  CORNER=$$corner SDC=$$sdc OUT=$(FLAT_TOP)/alone_$$part.txt $(FLAT_RUN) > $(FLAT_TOP)/alone_$$part.log 2>&1 \
	    || { tail -5 $(FLAT_TOP)/alone_$$part.log; exit 1; }; \
	  CORNER=$$corner SDC=$$sdc ALONE=$(FLAT_TOP)/alone_$$part.txt OUT=$(FLAT_TOP)/flat_$$part.txt $(FLAT_WIRES) $(FLAT_RUN) \
	    > $(FLAT_TOP)/flat_$$part.log 2>&1 || { tail -5 $(FLAT_TOP)/flat_$$part.log; exit 1; }; \
	  for side in alone flat; do \
	    tail -1 $(FLAT_TOP)/$${side}_$$part.txt | grep -q '^flat_top_timing: DONE' || { echo "flat-top-timing: $${side}_$$part has no closing line"; exit 1; }; \
	  done; \
	  cat $(FLAT_TOP)/flat_$$part.txt; echo; \
	done
	@awk '/^\*D_NET/ { count++; skip = count % 2 == 0 } !skip; /^\*END/ { skip = 0 }' $(FLAT_TOP)/top.spef > $(FLAT_TOP)/fault/top.spef
	@! CORNER=ff SDC=$(FUNC_SDC) OUT=$(FLAT_TOP)/fault/flat_ff_func.txt WRAPPER=$(FLAT_TOP)/$(DESIGN)_top.v \
	    TOP_SPEF=$(FLAT_TOP)/fault/top.spef $(FLAT_RUN) > $(FLAT_TOP)/fault/flat_ff_func.log 2>&1
	@grep '^flat_top_timing: FAIL .*, 121 of 242 top nets in the top SPEF' $(FLAT_TOP)/fault/flat_ff_func.log
	@echo "flat-top-timing: the run stopped on a top SPEF with every second net dropped"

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
	DEF=$(BUILD)/$(CHECK_STAGE).def FAULT_DEF=$(BUILD)/faults/floorplan.def $(PNR) $(PNR_ARGS) tests/faults/floorplan_broken.tcl
	! DEF=$(BUILD)/faults/floorplan.def $(PNR) $(PNR_ARGS) scripts/check_floorplan.tcl > $(BUILD)/faults/floorplan.log 2>&1
	grep 'check_floorplan: FAIL .*scan chains: .* ends at ' $(BUILD)/faults/floorplan.log
	python3 tests/faults/slvt_everywhere.py $(BUILD)/$(CHECK_STAGE).def $(BUILD)/faults/slvt.def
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
# on a bar above every lane's loop slack. LANE_LOGS takes the logs elsewhere,
# so that a read-only build folder can be checked.
LANE_LOGS ?= $(BUILD)
LANE_RUN   = DB=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef $(PNR) $(PNR_ARGS) scripts/lane_slack.tcl

check-lanes: $(BUILD)/final.odb
	@mkdir -p $(LANE_LOGS)
	@CORNER=slow $(LANE_RUN) > $(LANE_LOGS)/lane_slack_slow.log 2>&1 || { grep '^lane\|^Error' $(LANE_LOGS)/lane_slack_slow.log; exit 1; }
	@grep '^lane' $(LANE_LOGS)/lane_slack_slow.log
	@CORNER=fast $(LANE_RUN) > $(LANE_LOGS)/lane_slack_fast.log 2>&1 || { grep '^lane\|^Error' $(LANE_LOGS)/lane_slack_fast.log; exit 1; }
	@grep '^lane' $(LANE_LOGS)/lane_slack_fast.log
	@! CORNER=slow LANE_SLACK_LEAST=400 $(LANE_RUN) > $(LANE_LOGS)/lane_slack_fault.log 2>&1
	@grep '^lane_slack: FAIL' $(LANE_LOGS)/lane_slack_fault.log
	@echo "check-lanes: the check failed on a bar of 400 ps"

# Timing excerpts of the run record, each mode and corner in a session of its
# own. A part without its closing line stops the target, and the last run
# shows that the cell count stops on a cell of no kind.
PATH_REPORTS := build/path_report
TIMING_PARTS := setup_func setup_shift hold_func hold_shift
PATH_RUN      = DB=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef $(PNR) $(PNR_ARGS) scripts/path_report.tcl
CELL_SYNTH   ?= $(BUILD)/1_synth.v
CELL_RUN      = SECTION=cells SYNTH_NETLIST=$(CELL_SYNTH) $(PNR) $(PNR_ARGS) scripts/path_report.tcl

path-report: $(BUILD)/final.odb
	@mkdir -p $(PATH_REPORTS)
	@for part in $(TIMING_PARTS); do \
	  SECTION=$${part%_*} MODE=$${part#*_} OUT=$(PATH_REPORTS)/$$part.txt $(PATH_RUN) > $(PATH_REPORTS)/$$part.log 2>&1 \
	    || { tail -5 $(PATH_REPORTS)/$$part.log; exit 1; }; \
	done
	@FINAL_NETLIST=$(BUILD)/final.v OUT=$(PATH_REPORTS)/cells.txt $(CELL_RUN) > $(PATH_REPORTS)/cells.log 2>&1 \
	  || { grep '^ \|^path_report' $(PATH_REPORTS)/cells.log; exit 1; }
	@for part in $(TIMING_PARTS) cells; do \
	  tail -1 $(PATH_REPORTS)/$$part.txt | grep -q '^path_report: .* PASS' || { echo "path-report: $$part has no closing line" >&2; exit 1; }; \
	  grep -v '^path_report' $(PATH_REPORTS)/$$part.txt; echo; \
	done > $(PATH_REPORTS)/path_report.txt
	@cat $(PATH_REPORTS)/path_report.txt
	@sed 's/^endmodule/ BUFx2_ASAP7_75t_R stray_0 (.A(clk));\nendmodule/' $(BUILD)/final.v > $(PATH_REPORTS)/stray_cell.v
	@! FINAL_NETLIST=$(PATH_REPORTS)/stray_cell.v OUT=$(PATH_REPORTS)/cells_fault.txt $(CELL_RUN) > $(PATH_REPORTS)/cells_fault.log 2>&1
	@grep 'of no kind\|^path_report' $(PATH_REPORTS)/cells_fault.txt
	@echo "path-report: the cell count failed on a netlist with a cell of no kind"

# Table of the run record, from the logs of the last check-lanes
LANE_TABLE_TITLE ?= the layout of commit $(shell git rev-parse --short HEAD)
runs/lane_slack_table.rst: $(LANE_LOGS)/lane_slack_slow.log $(LANE_LOGS)/lane_slack_fast.log scripts/lane_table.py
	python3 scripts/lane_table.py $(LANE_LOGS)/lane_slack_slow.log $(LANE_LOGS)/lane_slack_fast.log \
	    "$(LANE_TABLE_TITLE)" > $@.new && mv $@.new $@

lane-table: runs/lane_slack_table.rst

# Feed points of the IR-drop check, where the chip's M8 straps cross the M7 straps
$(BUILD)/power_sources.toml: $(BUILD)/final.odb scripts/power_sources.tcl
	DB=$(BUILD)/final.odb OUT=$@ $(PNR) $(PNR_ARGS) scripts/power_sources.tcl > $(BUILD)/power_sources.log 2>&1

power-sources: $(BUILD)/power_sources.toml

#------------------------------------------------------------------------------
# Pictures of the layout
#------------------------------------------------------------------------------
$(BUILD)/7_dplace.png: $(BUILD)/7_dplace.odb scripts/layout_image.tcl
	DEF=$(BUILD)/7_dplace.def IMAGE=$@ $(VIEWER) scripts/layout_image.tcl > $(BUILD)/7_dplace_image.log 2>&1

# The README's picture shows cells, macros, notch and pins without wires;
# the routed picture stays with the run records
doc/layout.png: $(BUILD)/final.def scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(BUILD)/final.def $@

runs/layout_routed.png: $(BUILD)/final.def scripts/routed_image.tcl
	DEF=$(BUILD)/final.def IMAGE=$@ $(VIEWER) scripts/routed_image.tcl > $(BUILD)/final_image.log 2>&1

image: doc/layout.png runs/layout_routed.png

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

.PHONY: check-model function early power-corners xcheck bench-faults prove-mutants scan-sim check-depth ci signoff

check-model:
	python3 tests/check_model.py

function:
	$(SIGNOFF) run signoff/nemours_bc.toml --only lock,design,bench,coverage,mutants --out build/signoff_function -j $(SIGNOFF_J)

early: $(BUILD)/5_gplace.odb
	$(SIGNOFF) run signoff/nemours_bc.toml --early $(BUILD)/5_gplace.def --out build/signoff_early -j $(SIGNOFF_J)

# Workload power at SS and FF for the integration notes; sign-off gives TT
power-corners:
	$(SIGNOFF) run signoff/power_ss.toml --only power --out build/signoff_power_ss -j $(SIGNOFF_J)
	$(SIGNOFF) run signoff/power_ff.toml --only power --out build/signoff_power_ff -j $(SIGNOFF_J)

#------------------------------------------------------------------------------
# Four-state check of the control outputs after reset
#------------------------------------------------------------------------------
# The check passes on the RTL with the resets released together, the core's
# first and the APB side's first, and fails on a copy with a register left
# without its reset
XCHECK_RUN    = $(SIM) $(SIM_ARGS) $(RTL_FILES) $(SRAM_MODELS) $(RTL_CELLS) tb/nbc_xcheck_tb.sv $(SIM_TOP) nbc_xcheck_tb
XCHECK_DIR   ?= build/xcheck
XCHECK_ORDERS = together core_first apb_first

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@status=0; for order in $(XCHECK_ORDERS); do \
	  $(XCHECK_RUN) +order=$$order > $(XCHECK_DIR)/run_$$order.log 2>&1 && grep "XCHECK PASS" $(XCHECK_DIR)/run_$$order.log \
	    || { tail -20 $(XCHECK_DIR)/run_$$order.log; status=1; }; \
	done; exit $$status
	@rm -rf $(XCHECK_DIR)/fault && mkdir -p $(XCHECK_DIR)/fault && cp -r rtl tb $(XCHECK_DIR)/fault/
	@cd $(XCHECK_DIR)/fault && patch -p1 -s < $(CURDIR)/tests/faults/xcheck_count_unreset.patch
	@cd $(XCHECK_DIR)/fault && ! $(XCHECK_RUN) > run.log 2>&1
	@grep "XCHECK FAIL" $(XCHECK_DIR)/fault/run.log
	@echo "xcheck: passed in every reset order, and failed on the planted fault"

#------------------------------------------------------------------------------
# Testbench rules on planted faults
#------------------------------------------------------------------------------
# The core_reset run, with its long reset and short pulses, must fail on a
# copy whose reset synchronizer has one stage too many. It must also fail on
# a copy whose lanes check the pipe depth one cycle too soon after a reset,
# at the pulses that cut weights in flight and not before them. The slice
# run must fail on a copy whose register slice loses its spare beat.
BENCH_FAULTS = build/bench_faults
BENCH_WINDOW = build/bench_faults_window
BENCH_RUN    = $(SIM) $(SIM_ARGS) $(RTL_FILES) $(SRAM_MODELS) $(RTL_CELLS) tb/nbc_tb.sv $(SIM_TOP) nbc_tb
DRY_PULSES   = 2-edge pulse 0.86 clk after an edge

bench-faults:
	@rm -rf $(BENCH_FAULTS) && mkdir -p $(BENCH_FAULTS)/tests && cp -r rtl tb $(BENCH_FAULTS)/ && cp -r tests/cases $(BENCH_FAULTS)/tests/
	@cd $(BENCH_FAULTS) && patch -p1 -s < $(CURDIR)/tests/faults/reset_sync_late.patch
	@cd $(BENCH_FAULTS) && ! $(BENCH_RUN) +test=core_reset +pclk_ns=2.5 +load_pclk=clk > run.log 2>&1
	@grep "BENCH FAIL core_reset: .* while the core is in reset" $(BENCH_FAULTS)/run.log
	@echo "bench-faults: the reset rule failed on the late reset synchronizer"

	@rm -rf $(BENCH_WINDOW) && mkdir -p $(BENCH_WINDOW)/tests && cp -r rtl tb $(BENCH_WINDOW)/ && cp -r tests/cases $(BENCH_WINDOW)/tests/
	@cd $(BENCH_WINDOW) && patch -p1 -s < $(CURDIR)/tests/faults/pipe_window_short.patch
	@cd $(BENCH_WINDOW) && ! $(BENCH_RUN) +test=core_reset +pclk_ns=2.5 +load_pclk=clk > run.log 2>&1
	@grep -q "core_reset: $(DRY_PULSES)" $(BENCH_WINDOW)/run.log
	@! sed -n '1,/$(DRY_PULSES)/p' $(BENCH_WINDOW)/run.log | grep -q "a_pipe_depth"
	@sed -n '/$(DRY_PULSES)/,$$p' $(BENCH_WINDOW)/run.log | grep -m 1 "u_mac_array.a_pipe_depth"
	@echo "bench-faults: a_pipe_depth failed on the short reset window, first at a pulse that cut weights in flight"

	@rm -rf $(BENCH_FAULTS)/slice && mkdir -p $(BENCH_FAULTS)/slice/tests && cp -r rtl tb $(BENCH_FAULTS)/slice/ && cp -r tests/cases $(BENCH_FAULTS)/slice/tests/
	@cd $(BENCH_FAULTS)/slice && patch -p1 -s < $(CURDIR)/tests/faults/slice_spare_lost.patch
	@cd $(BENCH_FAULTS)/slice && ! $(BENCH_RUN) +test=slice +pclk_ns=2.5 +load_pclk=clk > run.log 2>&1
	@grep "BENCH FAIL slice: s_axis TREADY high with two beats held in the register slice" $(BENCH_FAULTS)/slice/run.log
	@echo "bench-faults: the register slice rule failed on the lost spare beat"

#------------------------------------------------------------------------------
# Proofs of surviving mutants
#------------------------------------------------------------------------------
# The slot mutant of the sequencer is proved equal to the sequencer at its
# ports but act_tag, and the gate-write mutant of the requantizer equal to
# the design at the lanes' gate inputs. The window_read mutant of the weight
# store is proved equal at the APB ports and toward the engine, under the
# specified clock rates. Each job must also fail on a mutant of the same
# module that does change them. Each patch's header gives the mutant check's
# description of its survivor, which is printed once the proof has passed.
PROVE_DIR = build/prove_mutants

prove-mutants:
	@mkdir -p $(PROVE_DIR)
	@tests/mutants/prove_slot_hold.sh tests/faults/mutant_slot_hold.patch $(PROVE_DIR)/slot_hold
	@sed '/^$$/q' tests/faults/mutant_slot_hold.patch
	@! tests/mutants/prove_slot_hold.sh tests/faults/mutant_half_hold.patch $(PROVE_DIR)/half_hold > $(PROVE_DIR)/half_hold.log 2>&1
	@grep "prove_slot_hold: dprove FAIL" $(PROVE_DIR)/half_hold.log
	@tests/mutants/prove_gate_write.sh tests/faults/mutant_gate_write.patch $(PROVE_DIR)/gate_write
	@sed '/^$$/q' tests/faults/mutant_gate_write.patch
	@! tests/mutants/prove_gate_write.sh tests/faults/mutant_gate_never.patch $(PROVE_DIR)/gate_never > $(PROVE_DIR)/gate_never.log 2>&1
	@grep "prove_gate_write: miter FAIL" $(PROVE_DIR)/gate_never.log
	@tests/mutants/prove_window_read.sh tests/faults/mutant_window_read_write.patch $(PROVE_DIR)/write_read
	@sed '/^$$/q' tests/faults/mutant_window_read_write.patch
	@! tests/mutants/prove_window_read.sh tests/faults/mutant_window_read_never.patch $(PROVE_DIR)/read_never > $(PROVE_DIR)/read_never.log 2>&1
	@grep "prove_window_read: miter FAIL" $(PROVE_DIR)/read_never.log
	@echo "prove-mutants: all three mutants were proved, and each proof failed on its planted fault"

#------------------------------------------------------------------------------
# Scan shift through every chain of the final netlist
#------------------------------------------------------------------------------
SCAN_DIR = build/scan
SCAN_RUN = $(SIM) $(SIM_ARGS) $(SIM_NETLIST) $(SCAN_DIR)/cells.v $(SCAN_DIR)/macros.v tb/nbc_scan_tb.sv $(SIM_TOP) nbc_scan_tb

scan-sim: $(BUILD)/final.odb
	@python3 scripts/scan_prep.py --chains $(BUILD)/8_cts_chains.txt --netlist $(BUILD)/final.v --cells $(KIT_CELLS) --out $(SCAN_DIR)
	@$(SCAN_RUN) $(SCAN_DIR)/netlist.v > $(SCAN_DIR)/run.log 2>&1 || { tail -20 $(SCAN_DIR)/run.log; exit 1; }
	@grep "^SCAN" $(SCAN_DIR)/run.log
	@python3 tests/faults/scan_chain_cut.py $(BUILD)/8_cts_chains.txt $(SCAN_DIR)/netlist.v $(SCAN_DIR)/netlist_cut.v
	@! $(SCAN_RUN) $(SCAN_DIR)/netlist_cut.v > $(SCAN_DIR)/run_cut.log 2>&1
	@grep "SCAN FAIL" $(SCAN_DIR)/run_cut.log
	@echo "scan-sim: passed, and failed on the planted fault"

#------------------------------------------------------------------------------
# Slack change by stage
#------------------------------------------------------------------------------
# Every endpoint's slack at each repair stage against the final layout, and
# the final layout against the sign-off's own timing. Each stage gets the
# parasitics that its repair saw, one corner per session as the sign-off
# times, and both corners in one session as the flow does. The rows depend
# on the script alone, so that a read-only build folder can be measured.
STAGE_SLACK   ?= build/stage_slack
STAGE_SIGNOFF ?= $(dir $(BUILD))signoff/$(DESIGN)
STAGE_SETTINGS ?= $(SETTINGS)
STAGE_ROWS    := $(foreach stage,cts groute route final,$(foreach check,func_slow func_fast shift_fast,\
                   $(foreach session,one both,$(STAGE_SLACK)/rows/$(stage)_$(check)_$(session).tsv)))

define stage_rows
$(STAGE_SLACK)/rows/$(1)_%.tsv: scripts/stage_slack.tcl
	@mkdir -p $$(@D)
	@set -- $$(subst _, ,$$*); \
	DB=$(BUILD)/$(2) PARASITICS=$(3) MODE=$$$$1 CORNER=$$$$2 SESSION_CORNERS=$$$$3 OUT=$$@.new \
	  $(PNR) $(PNR_ARGS) scripts/stage_slack.tcl > $$(@:.tsv=.log) 2>&1 \
	  || { grep '^stage_slack\|^Error' $$(@:.tsv=.log); exit 1; }
	@grep '^stage_slack: .* endpoints' $$(@:.tsv=.log)
	@mv $$@.new $$@
endef
$(eval $(call stage_rows,cts,8_cts.odb,placement))
$(eval $(call stage_rows,groute,9_groute.odb,global_route))
$(eval $(call stage_rows,route,9_route.odb,$(BUILD)/10_eco_before.spef))
$(eval $(call stage_rows,final,final.odb,$(BUILD)/final.spef))

# The last run shows that the comparison stops on a stage that lacks a row
stage-slack: $(STAGE_ROWS) scripts/stage_correlation.py
	python3 scripts/stage_correlation.py --rows $(STAGE_SLACK)/rows --signoff $(STAGE_SIGNOFF) --settings $(STAGE_SETTINGS) \
	    > $(STAGE_SLACK)/stage_correlation.txt
	@cat $(STAGE_SLACK)/stage_correlation.txt
	@rm -rf $(STAGE_SLACK)/fault && cp -r $(STAGE_SLACK)/rows $(STAGE_SLACK)/fault
	@sed -i '2d' $(STAGE_SLACK)/fault/cts_func_fast_one.tsv
	@! python3 scripts/stage_correlation.py --rows $(STAGE_SLACK)/fault --signoff $(STAGE_SIGNOFF) --settings $(STAGE_SETTINGS) \
	    > /dev/null 2> $(STAGE_SLACK)/fault.log
	@cat $(STAGE_SLACK)/fault.log
	@echo "stage-slack: the comparison failed on a stage with one row dropped"

.PHONY: stage-slack

#------------------------------------------------------------------------------
# Scan hops by clock leaf
#------------------------------------------------------------------------------
# Each corner in a session of its own; the last run shows that the report
# fails on a chain cut open at one SI
SCAN_HOPS    ?= $(BUILD)/scan_hops
SCAN_HOP_RUN  = SPEF=$(BUILD)/final.spef $(PNR) $(PNR_ARGS) scripts/scan_hops.tcl

scan-hops: $(BUILD)/final.odb
	@mkdir -p $(SCAN_HOPS)/fault
	@for corner in fast slow; do \
	  DB=$(BUILD)/final.odb CORNER=$$corner OUT=$(SCAN_HOPS)/$$corner.txt $(SCAN_HOP_RUN) > $(SCAN_HOPS)/$$corner.log 2>&1 \
	    || { grep '^scan_hops' $(SCAN_HOPS)/$$corner.log; exit 1; }; \
	  tail -1 $(SCAN_HOPS)/$$corner.txt | grep -q '^scan_hops: DONE' || { echo "scan-hops: $$corner has no closing line" >&2; exit 1; }; \
	  cat $(SCAN_HOPS)/$$corner.txt; echo; \
	done
	@SOURCE_DB=$(BUILD)/final.odb FAULT_DB=$(SCAN_HOPS)/fault/final.odb $(PNR) $(PNR_ARGS) tests/faults/scan_hop_open.tcl > $(SCAN_HOPS)/fault/cut.log 2>&1
	@! DB=$(SCAN_HOPS)/fault/final.odb CORNER=fast OUT=$(SCAN_HOPS)/fault/fast.txt $(SCAN_HOP_RUN) > $(SCAN_HOPS)/fault/fast.log 2>&1
	@grep '^scan_hops: FAIL' $(SCAN_HOPS)/fault/fast.txt
	@echo "scan-hops: the report failed on a chain cut open at one SI"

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

signoff: final views release-1.4-layout
	@status=0; \
	$(SIGNOFF) run signoff/nemours_bc.toml -j $(SIGNOFF_J) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-lanes check-clocks path-report scan-sim scan-hops xcheck spare-report eco-faults || status=1; \
	$(MAKE) --no-print-directory check-scripts CHECK_STAGE=final || status=1; \
	$(MAKE) --no-print-directory check-depth DEPTH_NETLIST=$(BUILD)/final.v || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory -j 3 stage-slack || status=1; \
	exit $$status

include scripts/spare_report.mk
include eco/eco.mk
include scripts/releases.mk
include scripts/silicon_equiv.mk
include flow/trial_1200.mk
include tests/tell_apart.mk
