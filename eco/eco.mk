#==============================================================================
# eco.mk: metal-only ECO on a routed base layout
#==============================================================================
ECO_BUILD      := build/eco_$(ECO_NAME)
ECO_START      ?= $(ECO_BASE)/final.odb
ECO_RUN         = env RESULT_DIR=$(ECO_BUILD) $(PNR) $(PNR_ARGS)
ECO_NLDM       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY    := $(addprefix $(ECO_NLDM)/,asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
                    asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz \
                    asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib)
# Spare kinds that carry the patch's logic
ECO_KINDS      ?= NAND2x1 NOR2x1 INVx1 AOI21x1 OAI21x1 XOR2x1 XNOR2x1 BUFx2
ECO_BASE_FILES  = $(addprefix $(ECO_BASE)/,1_synth.v final.odb final.def final.v final.spef final.gds final.gds.md5)

.PHONY: eco eco-synth eco-start-fault eco-start-record eco-report eco-faults eco-replay-1.4.1

# A target stops at once when a variable that it reads is not given
ECO_NEEDS   := ECO_NAME ECO_BASE ECO_RTL_FILES ECO_START_SHA
eco_missing  = $(strip $(foreach variable,$(1),$(if $(strip $($(variable))),,$(variable))))
ECO_MISSING := $(call eco_missing,$(ECO_NEEDS))

define eco_require
	@test -z "$(call eco_missing,$(1))" || { echo "$@: FAIL no $(call eco_missing,$(1)) given"; exit 1; }
endef

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------
ifeq ($(ECO_MISSING),)
ifndef FLOW_HELD

# The base is a finished build, made by its own commit's flow
ifneq ($(abspath $(ECO_BASE)),$(abspath $(BUILD)))
$(ECO_BASE_FILES):
	@echo "eco: FAIL no base file $@"; exit 1
endif
$(ECO_RTL_FILES) $(ECO_START_SHA):
	@echo "eco: FAIL no file $@"; exit 1

$(ECO_BUILD)/1_synth.md5: $(ECO_RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) FORCE
	$(call stamp,$(SYNTH) $(SYNTH_SCRIPT))
$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.md5
	@echo eco 1_synth
	@$(SYNTH) $(SYNTH_SCRIPT) $(DESIGN) $(ECO_BUILD) $(FUNC_SDC) $(ECO_RTL_FILES) > $(ECO_BUILD)/1_synth.log 2>&1 \
	    || { tail -25 $(ECO_BUILD)/1_synth.log; exit 1; }

$(ECO_BUILD)/0_start.md5: $(ECO_START) $(ECO_START_SHA) eco/start.tcl FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(ECO_BUILD)/0_start.odb: $(ECO_BUILD)/0_start.md5
	@echo eco 0_start
	@ECO_START=$(ECO_START) ECO_START_SHA=$(ECO_START_SHA) $(ECO_RUN) eco/start.tcl > $(ECO_BUILD)/0_start.log 2>&1 \
	    || { tail -5 $(ECO_BUILD)/0_start.log; exit 1; }
	@grep '^start: PASS' $(ECO_BUILD)/0_start.log

$(ECO_BUILD)/connections.md5: $(ECO_BUILD)/1_synth.v $(ECO_BASE)/1_synth.v $(ECO_BUILD)/0_start.odb $(ECO_BASE)/final.v $(ECO_BASE)/final.def \
                              scripts/eco_patch.py $(ECO_MAPPER) FORCE
	$(call stamp,python3 scripts/eco_patch.py $(ECO_KINDS))
$(ECO_BUILD)/connections.tcl: $(ECO_BUILD)/connections.md5
	@echo eco connections
	@python3 scripts/eco_patch.py --old-synth $(ECO_BASE)/1_synth.v --new-synth $(ECO_BUILD)/1_synth.v \
	    --layout $(ECO_BASE)/final.v --def $(ECO_BASE)/final.def --liberty $(ECO_LIBERTY) \
	    --spare-cells $(ECO_BUILD)/spare_cells.txt --spare-kinds $(ECO_KINDS) --mapper $(ECO_MAPPER) \
	    --work $(ECO_BUILD)/patch --tcl $@ --report $(ECO_BUILD)/connections.rpt > $(ECO_BUILD)/connections.log 2>&1 \
	    || { tail -5 $(ECO_BUILD)/connections.log; exit 1; }

$(ECO_BUILD)/1_patch.md5: $(ECO_BUILD)/0_start.odb $(ECO_BUILD)/connections.tcl eco/patch.tcl $(SETTINGS) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(ECO_BUILD)/1_patch.odb: $(ECO_BUILD)/1_patch.md5
	$(call eco_stage,patch,1_patch)

$(ECO_BUILD)/2_route.md5: $(ECO_BUILD)/1_patch.odb eco/route.tcl $(SETTINGS) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(ECO_BUILD)/2_route.odb: $(ECO_BUILD)/2_route.md5
	$(call eco_stage,route,2_route)

$(ECO_BUILD)/3_fill.md5: $(ECO_BUILD)/2_route.odb eco/fill.tcl $(SETTINGS) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(ECO_BUILD)/3_fill.odb: $(ECO_BUILD)/3_fill.md5
	$(call eco_stage,fill,3_fill)

$(ECO_BUILD)/final.md5: $(ECO_BUILD)/3_fill.odb eco/final.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(call stamp,$(PNR) $(PNR_ARGS))
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef &: $(ECO_BUILD)/final.md5
	$(call eco_stage,final,final)

$(ECO_BUILD)/final.gds.md5: $(ECO_BUILD)/final.def flow/merge_gds.py FORCE
	$(call stamp,$(KLAYOUT_PYTHON))
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.gds.md5
	@echo eco gds
	@$(KLAYOUT_PYTHON) flow/merge_gds.py $(ECO_BUILD)/final.def $@ > $(ECO_BUILD)/gds.log 2>&1 || { tail -5 $(ECO_BUILD)/gds.log; exit 1; }
endif

eco-synth: $(ECO_BUILD)/1_synth.v
eco: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds
else
eco-synth eco:
	@echo "$@: FAIL no $(ECO_MISSING) given"; exit 1
endif

define eco_stage
	@echo eco $(2)
	@{ time $(ECO_RUN) eco/$(1).tcl ; } > $(ECO_BUILD)/$(2).log 2>&1 || { tail -25 $(ECO_BUILD)/$(2).log; exit 1; }
	@grep '^$(1):' $(ECO_BUILD)/$(2).log || true
endef

#------------------------------------------------------------------------------
# Start fingerprint and its planted fault
#------------------------------------------------------------------------------
# The fingerprint is the sha256 of the base's final DEF, written once when
# the base is chosen and renewed only when the base's layout changes
eco-start-record:
	$(call eco_require,ECO_BASE ECO_START_SHA)
	@test -s $(ECO_BASE)/final.def || { echo "$@: FAIL no base layout $(ECO_BASE)/final.def"; exit 1; }
	@mkdir -p $(dir $(ECO_START_SHA))
	@{ sha256sum < $(ECO_BASE)/final.def | cut -d' ' -f1; \
	   echo "# sha256 of the final DEF of the base's layout; generated by make eco-start-record, do not edit"; } > $(ECO_START_SHA)
	@cat $(ECO_START_SHA)

# Arguments: the base folder, the fingerprint file and the folder to work in.
# The start check must refuse the base's own database before routing.
define eco_start_fault
	@test -s $(1)/8_cts.odb || { echo "$@: FAIL no database $(1)/8_cts.odb"; exit 1; }
	@rm -rf $(3) && mkdir -p $(3)
	@! ECO_START=$(1)/8_cts.odb ECO_START_SHA=$(2) RESULT_DIR=$(3) $(PNR) $(PNR_ARGS) eco/start.tcl > $(3)/start.log 2>&1
	@grep -o 'start: FAIL .* is not the base.s final database' $(3)/start.log
endef

eco-start-fault:
	$(call eco_require,ECO_NAME ECO_BASE ECO_START_SHA)
	$(call eco_start_fault,$(ECO_BASE),$(ECO_START_SHA),$(ECO_BUILD)/start_fault)
	@echo "eco-start-fault: the start check refused the base's database before routing"

#------------------------------------------------------------------------------
# Report on the layers, paths and spares
#------------------------------------------------------------------------------
ECO_REPORT       = $(ECO_BUILD)/report
ECO_REPORT_FAULT = $(ECO_BUILD)/report_fault
ECO_MASKS       ?= M1,M2,M3,M4,M5,M6,M7,M8,M9,V0,V1,V2,V3,V4,V5,V6,V7,V8
ECO_REPORT_INPUTS = $(ECO_BASE)/final.def $(ECO_BASE)/final.gds $(ECO_BASE)/final.gds.md5 $(ECO_BASE)/final.odb $(ECO_BASE)/final.spef \
                    $(ECO_BUILD)/0_start.def $(ECO_BUILD)/connections.rpt $(ECO_BUILD)/final.odb \
                    $(ECO_BUILD)/final.spef $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.gds.md5
ECO_LAYERS        = $(KLAYOUT_PYTHON) scripts/gds_layers_changed.py --allowed $(ECO_MASKS)
ECO_PATHS         = $(PNR) $(PNR_ARGS) scripts/eco_paths.tcl
ECO_SESSIONS     := func_slow func_fast shift_slow shift_fast
ECO_GATE          = ^eco_patch: [^ ]* [^ ]* on \(spare_[^ ]*\) at .*

# The report reads the builds and never makes them. The base's layout must
# be the one that the ECO started from, or the layer XOR would count a
# rebuild of the base as part of the ECO, and each GDS's stamp must hold the
# sum of the DEF beside it, or the GDS is left from an earlier layout.
eco-report:
	$(call eco_require,ECO_NAME ECO_BASE)
	@missing=""; for file in $(ECO_REPORT_INPUTS); do test -s $$file || missing="$$missing $$file"; done; \
	test -z "$$missing" || { echo "eco-report: FAIL missing$$missing"; exit 1; }
	@for build in $(ECO_BASE) $(ECO_BUILD); do \
	  grep -q "^$$(md5sum < $$build/final.def | cut -d' ' -f1) " $$build/final.gds.md5 \
	    || { echo "eco-report: FAIL $$build/final.gds was not written from $$build/final.def"; exit 1; }; \
	done
	@test "$$(sha256sum < $(ECO_BASE)/final.def)" = "$$(sha256sum < $(ECO_BUILD)/0_start.def)" \
	    || { echo "eco-report: FAIL $(ECO_BASE)/final.def is not the layout that the ECO started from ($(ECO_BUILD)/0_start.def)"; exit 1; }
	@rm -rf $(ECO_REPORT) $(ECO_REPORT_FAULT) && mkdir -p $(ECO_REPORT) $(ECO_REPORT_FAULT)
	@date +%s > $(ECO_REPORT)/start_time

	@echo "eco-report: layers"
	@$(ECO_LAYERS) $(ECO_BASE)/final.gds $(ECO_BUILD)/final.gds > $(ECO_REPORT)/layers.txt 2>&1 \
	    || { tail -3 $(ECO_REPORT)/layers.txt; exit 1; }

	@echo "eco-report: paths"
	@for session in $(ECO_SESSIONS); do \
	  DB=$(ECO_BUILD)/final.odb SPEF=$(ECO_BUILD)/final.spef MODE=$${session%_*} CORNER=$${session#*_} \
	    OUT=$(ECO_REPORT)/paths_$$session.txt $(ECO_PATHS) > $(ECO_REPORT)/paths_$$session.log 2>&1 \
	    || { grep '^eco_paths\|^Error' $(ECO_REPORT)/paths_$$session.log; exit 1; }; \
	  grep -q '^eco_paths: .* worst .* ps at ' $(ECO_REPORT)/paths_$$session.txt \
	    || { echo "eco-report: $$session has no worst path"; exit 1; }; \
	done

	@echo "eco-report: spares"
	@python3 scripts/eco_summary.py --connections $(ECO_BUILD)/connections.rpt --layout $(ECO_BUILD)/0_start.def \
	    --used $(ECO_REPORT)/paths_func_slow.used > $(ECO_REPORT)/spares.txt 2>&1 \
	    || { grep '^eco_summary' $(ECO_REPORT)/spares.txt; exit 1; }

# Planted faults: a gate square in a copy of the ECO's GDS, the base's
# database with no spare in use, the ECO's database with the base's SPEF,
# and a patch report with its first gate dropped
	@echo "eco-report: planted faults"
	@$(KLAYOUT_PYTHON) tests/faults/gds_base_shape.py $(ECO_BUILD)/final.gds $(ECO_REPORT_FAULT)/final.gds > $(ECO_REPORT_FAULT)/plant.log
	@! $(ECO_LAYERS) $(ECO_BASE)/final.gds $(ECO_REPORT_FAULT)/final.gds > $(ECO_REPORT_FAULT)/layers.txt 2>&1
	@rm $(ECO_REPORT_FAULT)/final.gds
	@grep -o '^gds_layers_changed: FAIL layers outside the allowed list changed: Gate (7/0) 0.36 um2,' $(ECO_REPORT_FAULT)/layers.txt
	@! DB=$(ECO_BASE)/final.odb SPEF=$(ECO_BASE)/final.spef MODE=func CORNER=slow OUT=$(ECO_REPORT_FAULT)/paths.txt $(ECO_PATHS) \
	    > $(ECO_REPORT_FAULT)/paths.log 2>&1
	@grep '^eco_paths: FAIL no spare output in use' $(ECO_REPORT_FAULT)/paths.txt
	@! DB=$(ECO_BUILD)/final.odb SPEF=$(ECO_BASE)/final.spef MODE=func CORNER=slow OUT=$(ECO_REPORT_FAULT)/parasitics.txt $(ECO_PATHS) \
	    > $(ECO_REPORT_FAULT)/parasitics.log 2>&1
	@grep '^eco_paths: FAIL func slow: spare_[0-9a-z_]*/Y has no parasitics' $(ECO_REPORT_FAULT)/parasitics.txt
	@spare=$$(sed -n 's/$(ECO_GATE)/\1/p' $(ECO_BUILD)/connections.rpt | head -1); \
	test -n "$$spare" || { echo "eco-report: FAIL no gate on a spare in $(ECO_BUILD)/connections.rpt"; exit 1; }; \
	grep -v " on $$spare " $(ECO_BUILD)/connections.rpt > $(ECO_REPORT_FAULT)/connections.rpt; \
	! python3 scripts/eco_summary.py --connections $(ECO_REPORT_FAULT)/connections.rpt --layout $(ECO_BUILD)/0_start.def \
	    --used $(ECO_REPORT)/paths_func_slow.used > $(ECO_REPORT_FAULT)/spares.txt 2>&1 || exit 1; \
	grep "^eco_summary: $$spare drives a net in the database but is not in the patch report" $(ECO_REPORT_FAULT)/spares.txt

# Summary
	@{ echo "ECO $(ECO_NAME) against $(ECO_BASE)"; \
	   grep '^gds_layers_changed: PASS' $(ECO_REPORT)/layers.txt; \
	   for session in $(ECO_SESSIONS); do grep '^eco_paths: ' $(ECO_REPORT)/paths_$$session.txt; done; \
	   grep '^eco_summary: ' $(ECO_REPORT)/spares.txt; \
	   echo "eco-report: done in $$(( $$(date +%s) - $$(cat $(ECO_REPORT)/start_time) )) s"; } > $(ECO_REPORT)/summary.txt
	@rm $(ECO_REPORT)/start_time
	@cat $(ECO_REPORT)/summary.txt
	@echo "eco-report: the checks failed on a gate square in the GDS, a database with no spare in use, a SPEF without the patch nets and a patch report with a gate dropped"

#------------------------------------------------------------------------------
# Planted faults on a routed layout without an ECO
#------------------------------------------------------------------------------
# The start check against the base's own fingerprint, the layer report on a
# gate square in a copy of the base's GDS, and the path report on the base's
# database, in which no spare is in use. The layout is read and never made.
ECO_FAULT_BASE ?= $(BUILD)
ECO_FAULTS     ?= build/eco_faults

eco-faults:
	@missing=""; for file in 8_cts.odb final.def final.odb final.spef final.gds; do \
	  test -s $(ECO_FAULT_BASE)/$$file || missing="$$missing $(ECO_FAULT_BASE)/$$file"; \
	done; \
	test -z "$$missing" || { echo "eco-faults: FAIL missing$$missing"; exit 1; }
	@rm -rf $(ECO_FAULTS) && mkdir -p $(ECO_FAULTS)
	@sha256sum < $(ECO_FAULT_BASE)/final.def | cut -d' ' -f1 > $(ECO_FAULTS)/start.sha256
	$(call eco_start_fault,$(ECO_FAULT_BASE),$(ECO_FAULTS)/start.sha256,$(ECO_FAULTS)/start)
	@$(KLAYOUT_PYTHON) tests/faults/gds_base_shape.py $(ECO_FAULT_BASE)/final.gds $(ECO_FAULTS)/final.gds > $(ECO_FAULTS)/plant.log
	@! $(ECO_LAYERS) $(ECO_FAULT_BASE)/final.gds $(ECO_FAULTS)/final.gds > $(ECO_FAULTS)/layers.txt 2>&1
	@rm $(ECO_FAULTS)/final.gds
	@grep -o '^gds_layers_changed: FAIL layers outside the allowed list changed: Gate (7/0) 0.36 um2,' $(ECO_FAULTS)/layers.txt
	@! DB=$(ECO_FAULT_BASE)/final.odb SPEF=$(ECO_FAULT_BASE)/final.spef MODE=func CORNER=slow OUT=$(ECO_FAULTS)/paths.txt $(ECO_PATHS) \
	    > $(ECO_FAULTS)/paths.log 2>&1
	@grep '^eco_paths: FAIL no spare output in use' $(ECO_FAULTS)/paths.txt
	@echo "eco-faults: on $(ECO_FAULT_BASE) the start check refused the database before routing, the layer report failed on a gate square and the path report on a database with no spare in use"

#------------------------------------------------------------------------------
# ECO 1 replayed on release 1.4
#------------------------------------------------------------------------------
# Release 1.4's RTL from its commit, with ECO 1's RTL patch from release
# 1.4.1's commit, on release 1.4's layout rebuilt from its commit. The final
# DEF must equal record-9's byte for byte.
ECO_REPLAY_NAME ?= replay_1.4.1
ECO_REPLAY       = build/eco_$(ECO_REPLAY_NAME)
ECO_REPLAY_SRC   = $(ECO_REPLAY)/src

# The sub-makes read the same top makefile as this run
ECO_REPLAY_RUN   = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory ECO_NAME=$(ECO_REPLAY_NAME) ECO_BASE=$(patsubst %/final.def,%,$(RELEASE_1_4_DEF)) \
                   ECO_RTL_FILES="$$(cat $(ECO_REPLAY_SRC)/files.txt)" ECO_START_SHA=$(ECO_REPLAY)/start.sha256

eco-replay-1.4.1: release-1.4-layout
	@rm -rf $(ECO_REPLAY_SRC) && mkdir -p $(ECO_REPLAY_SRC)
	@git archive $(RELEASE_1_4) rtl design.json | tar -x -C $(ECO_REPLAY_SRC)
	@git show $(RELEASE_1_4_1):eco/eco1/rtl.patch > $(ECO_REPLAY)/rtl.patch
	@patch -d $(ECO_REPLAY_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $(ECO_REPLAY)/rtl.patch > $(ECO_REPLAY)/patch.log 2>&1 \
	    && ! grep -q 'offset\|fuzz' $(ECO_REPLAY)/patch.log \
	    || { cat $(ECO_REPLAY)/patch.log; echo "$@: FAIL ECO 1's RTL patch does not apply cleanly to release 1.4's RTL"; exit 1; }
	@python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' \
	    $(ECO_REPLAY_SRC) > $(ECO_REPLAY_SRC)/files.txt
	@{ echo $(RELEASE_1_4_SHA); echo "# sha256 of release 1.4's final DEF (record-8), from scripts/releases.mk"; } > $(ECO_REPLAY)/start.sha256
	@$(ECO_REPLAY_RUN) $(ECO_REPLAY)/final.def $(ECO_REPLAY)/final.gds
	$(call release_compare,$(ECO_REPLAY)/final.def,$(RELEASE_1_4_1_SHA),$@)
	@$(ECO_REPLAY_RUN) eco-report
