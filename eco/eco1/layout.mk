#==============================================================================
# layout.mk: ECO 1 in metal only on release 1.4's routed database
#==============================================================================
# The patched RTL is synthesized as the base is; eco_patch.py takes the
# changed registers' cones from that netlist and maps them onto the spare
# cells of release 1.4's layout; the stages then rewire, route, check the
# fill and write the layout. Each stage saves its database.
ECO1_BUILD     := build/eco1
ECO1_RTL_FILES := $(addprefix $(ECO1_BUILD)/src/,$(RTL_FILES))
ECO1_BASE      ?= $(BUILD)
ECO1_START     ?= $(ECO1_BASE)/final.odb
ECO1_RUN        = env RESULT_DIR=$(ECO1_BUILD) $(PNR) $(PNR_ARGS)
KIT_NLDM       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO1_LIBERTY   := $(addprefix $(KIT_NLDM)/,asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
                    asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz \
                    asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib)
# The spare kinds that carry logic; the flip-flop and the buffers stay for
# fixes of state and timing
ECO1_KINDS     := NAND2x1 NOR2x1 INVx1 AOI21x1 OAI21x1 XOR2x1 XNOR2x1 BUFx2

.PHONY: eco1 eco1-synth eco1-start-fault eco1-start-record

ifndef FLOW_HELD
$(ECO1_RTL_FILES): eco1-src ;

$(ECO1_BUILD)/1_synth.md5: $(ECO1_RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) FORCE
	$(call stamp,$(SYNTH) $(SYNTH_SCRIPT))
$(ECO1_BUILD)/1_synth.v: $(ECO1_BUILD)/1_synth.md5
	@echo eco1 1_synth
	@$(SYNTH) $(SYNTH_SCRIPT) $(DESIGN) $(ECO1_BUILD) $(FUNC_SDC) $(ECO1_RTL_FILES) > $(ECO1_BUILD)/1_synth.log 2>&1 \
	    || { tail -25 $(ECO1_BUILD)/1_synth.log; exit 1; }

$(ECO1_BUILD)/0_start.md5: $(ECO1_START) eco/eco1/start.tcl eco/eco1/start.sha256 FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(ECO1_BUILD)/0_start.odb: $(ECO1_BUILD)/0_start.md5
	@echo eco1 0_start
	@ECO_START=$(ECO1_START) $(ECO1_RUN) eco/eco1/start.tcl > $(ECO1_BUILD)/0_start.log 2>&1 || { tail -5 $(ECO1_BUILD)/0_start.log; exit 1; }
	@grep '^start: PASS' $(ECO1_BUILD)/0_start.log

$(ECO1_BUILD)/connections.md5: $(ECO1_BUILD)/1_synth.v $(ECO1_BASE)/1_synth.v $(ECO1_BUILD)/0_start.odb $(ECO1_BASE)/final.v $(ECO1_BASE)/final.def \
                         scripts/eco_patch.py $(ECO_MAPPER) FORCE
	$(call stamp,python3 scripts/eco_patch.py $(ECO1_KINDS))
$(ECO1_BUILD)/connections.tcl: $(ECO1_BUILD)/connections.md5
	@echo eco1 connections
	@python3 scripts/eco_patch.py --old-synth $(ECO1_BASE)/1_synth.v --new-synth $(ECO1_BUILD)/1_synth.v \
	    --layout $(ECO1_BASE)/final.v --def $(ECO1_BASE)/final.def --liberty $(ECO1_LIBERTY) \
	    --spare-cells $(ECO1_BUILD)/spare_cells.txt --spare-kinds $(ECO1_KINDS) --mapper $(ECO_MAPPER) \
	    --work $(ECO1_BUILD)/patch --tcl $@ --report $(ECO1_BUILD)/connections.rpt > $(ECO1_BUILD)/connections.log 2>&1 \
	    || { tail -5 $(ECO1_BUILD)/connections.log; exit 1; }

$(ECO1_BUILD)/1_patch.md5: $(ECO1_BUILD)/0_start.odb $(ECO1_BUILD)/connections.tcl eco/eco1/patch.tcl $(SETTINGS) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(ECO1_BUILD)/1_patch.odb: $(ECO1_BUILD)/1_patch.md5
	$(call eco1_stage,patch,1_patch)

$(ECO1_BUILD)/2_route.md5: $(ECO1_BUILD)/1_patch.odb eco/eco1/route.tcl $(SETTINGS) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(ECO1_BUILD)/2_route.odb: $(ECO1_BUILD)/2_route.md5
	$(call eco1_stage,route,2_route)

$(ECO1_BUILD)/3_fill.md5: $(ECO1_BUILD)/2_route.odb eco/eco1/fill.tcl $(SETTINGS) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(ECO1_BUILD)/3_fill.odb: $(ECO1_BUILD)/3_fill.md5
	$(call eco1_stage,fill,3_fill)

$(ECO1_BUILD)/final.md5: $(ECO1_BUILD)/3_fill.odb eco/eco1/final.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.v $(ECO1_BUILD)/final.spef &: $(ECO1_BUILD)/final.md5
	$(call eco1_stage,final,final)

$(ECO1_BUILD)/final.gds.md5: $(ECO1_BUILD)/final.def flow/merge_gds.py FORCE
	$(call stamp,$(KLAYOUT_PYTHON))
$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.gds.md5
	@echo eco1 gds
	@$(KLAYOUT_PYTHON) flow/merge_gds.py $(ECO1_BUILD)/final.def $@ > $(ECO1_BUILD)/gds.log 2>&1 || { tail -5 $(ECO1_BUILD)/gds.log; exit 1; }
endif

define eco1_stage
	@echo eco1 $(2)
	@{ time $(ECO1_RUN) eco/eco1/$(1).tcl ; } > $(ECO1_BUILD)/$(2).log 2>&1 || { tail -25 $(ECO1_BUILD)/$(2).log; exit 1; }
	@grep '^$(1):' $(ECO1_BUILD)/$(2).log || true
endef

eco1-synth: $(ECO1_BUILD)/1_synth.v
eco1: $(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.gds

# The start check must refuse a database other than release 1.4's: here,
# release 1.4's database before routing
eco1-start-fault: $(ECO1_BASE)/8_cts.odb
	@mkdir -p $(ECO1_BUILD)/start_fault
	@! ECO_START=$(ECO1_BASE)/8_cts.odb RESULT_DIR=$(ECO1_BUILD)/start_fault $(PNR) $(PNR_ARGS) eco/eco1/start.tcl > $(ECO1_BUILD)/start_fault/start.log 2>&1
	@grep -o 'start: FAIL .* is not release 1.4.s final database' $(ECO1_BUILD)/start_fault/start.log
	@echo "eco1-start-fault: the start check refused another database"

# The start's fingerprint: release 1.4's final DEF, renewed only when
# release 1.4's layout changes
eco1-start-record: $(ECO1_BASE)/final.def
	@{ sha256sum $(ECO1_BASE)/final.def | cut -d' ' -f1; \
	   echo "# sha256 of release 1.4's final DEF; generated by make eco1-start-record, do not edit"; } > eco/eco1/start.sha256
	@cat eco/eco1/start.sha256

#------------------------------------------------------------------------------
# ECO 1's views, checks and sign-off
#------------------------------------------------------------------------------
# The scan chains are release 1.4's. The project checks run on ECO 1's
# layout as on the block's, each in folders of its own, with the stage
# rules taken away so that nothing in the ECO's folder is made again.
ECO1_SIGNOFF_ARGS ?=
ECO1_AS_BUILD = $(MAKE) --no-print-directory FLOW_HELD=1 BUILD=$(ECO1_BUILD) ECO1_BASE=$(ECO1_BASE) VIEWS=$(ECO1_BUILD)/views \
                VIEW_CHECK=$(ECO1_BUILD)/check_views CONE_CHECK=$(ECO1_BUILD)/check_input_cones LANE_LOGS=$(ECO1_BUILD)/lanes \
                SCAN_HOPS=$(ECO1_BUILD)/scan_hops PATH_REPORTS=$(ECO1_BUILD)/path_report \
                CELL_SYNTH=$(ECO1_BASE)/1_synth.v

ifndef FLOW_HELD
$(ECO1_BUILD)/8_cts_chains.txt: $(ECO1_BASE)/8_cts_chains.txt
	@mkdir -p $(@D)
	cp $< $@
endif

.PHONY: eco1-views eco1-signoff

eco1-views: eco1 $(ECO1_BUILD)/8_cts_chains.txt
	@$(ECO1_AS_BUILD) views check-views

eco1-signoff: eco1 $(ECO1_BUILD)/8_cts_chains.txt $(ECO1_BASE)/final.gds
	@status=0; \
	$(SIGNOFF) run signoff/nemours_bc_eco1.toml -j $(SIGNOFF_J) $(ECO1_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco1-start-fault eco1-tell-apart eco1-cases-check || status=1; \
	$(ECO1_AS_BUILD) check-lanes check-clocks path-report scan-sim scan-hops || status=1; \
	$(ECO1_AS_BUILD) views check-views || status=1; \
	$(MAKE) --no-print-directory eco1-report || status=1; \
	exit $$status
