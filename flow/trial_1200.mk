#==============================================================================
# trial_1200.mk: layout trial of the RTL at 1.2 GHz
#==============================================================================

TRIAL_1200        := build/trial_1200
TRIAL_1200_PERIOD := 833.3
TRIAL_1200_SDC    := $(TRIAL_1200)/nemours_bc_func_833.sdc
TRIAL_1200_STAGES := 2_floorplan 3_pdn 4_scan_swap 5_gplace 5_spares 6_stitch 7_dplace 8_cts 9_route

.PHONY: trial-1200 trial-1200-report trial-1200-base

#------------------------------------------------------------------------------
# Functional SDC at the trial period
#------------------------------------------------------------------------------
# Only the clk period changes. The uncertainties, derates and port budgets
# stay in picoseconds, and the bounds that the SDC derives from the period
# (rst_n, presetn and the clk-pclk crossings) follow it.
$(TRIAL_1200_SDC): constraints/nemours_bc_func.sdc
	@mkdir -p $(@D)
	@sed 's/^set clk_period  937\.5$$/set clk_period  $(TRIAL_1200_PERIOD)/' $< > $@.new
	@test "$$(diff $< $@.new | grep -c '^[<>]')" = 2 || { echo "trial-1200: the period line of $< was not changed alone"; exit 1; }
	@mv $@.new $@

#------------------------------------------------------------------------------
# Stages to routing
#------------------------------------------------------------------------------
# Synthesis is given the SDC on its command line and the layout stages in
# the environment. Each stage log must name the trial SDC and never the
# committed one, and the stage path reports must show the trial period. The
# last run shows that the check fails on copies of the logs in which the
# global placement names the committed SDC.
TRIAL_1200_REPORTS := $(foreach stage,7_dplace 8_cts 9_route,$(stage)_paths.rpt)

# Argument: folder of the stage logs and reports
define trial_1200_period_check
grep -q ' $(TRIAL_1200_PERIOD)' $(1)/1_synth_estimate.rpt \
  || { echo "trial-1200: synthesis shows no period of $(TRIAL_1200_PERIOD) ps"; exit 1; }; \
for stage in $(TRIAL_1200_STAGES); do \
  grep -q '$(TRIAL_1200_SDC)' $(1)/$$stage.log || { echo "trial-1200: $$stage read no $(TRIAL_1200_SDC)"; exit 1; }; \
  ! grep -q '$(FUNC_SDC)' $(1)/$$stage.log || { echo "trial-1200: $$stage read $(FUNC_SDC)"; exit 1; }; \
done; \
for report in $(TRIAL_1200_REPORTS); do \
  grep -q '$(TRIAL_1200_PERIOD) *clock clk (rise edge)' $(1)/$$report \
    || { echo "trial-1200: $$report has no capture edge at $(TRIAL_1200_PERIOD) ps"; exit 1; }; \
done
endef

trial-1200: $(TRIAL_1200_SDC)
	$(MAKE) --no-print-directory route BUILD=$(TRIAL_1200) FUNC_SDC=$(TRIAL_1200_SDC)
	@$(call trial_1200_period_check,$(TRIAL_1200))
	@echo "trial-1200: routed in $(TRIAL_1200) at $(TRIAL_1200_PERIOD) ps"
	@rm -rf $(TRIAL_1200)/fault && mkdir -p $(TRIAL_1200)/fault
	@cp $(TRIAL_1200)/1_synth_estimate.rpt $(foreach stage,$(TRIAL_1200_STAGES),$(TRIAL_1200)/$(stage).log) \
	    $(addprefix $(TRIAL_1200)/,$(TRIAL_1200_REPORTS)) $(TRIAL_1200)/fault/
	@sed -i 's#$(TRIAL_1200_SDC)#$(FUNC_SDC)#' $(TRIAL_1200)/fault/5_gplace.log
	@! ( $(call trial_1200_period_check,$(TRIAL_1200)/fault) ) > $(TRIAL_1200)/fault/check.log
	@grep '^trial-1200: 5_gplace read no ' $(TRIAL_1200)/fault/check.log
	@echo "trial-1200: the check failed on logs in which the global placement names the committed SDC"

#------------------------------------------------------------------------------
# Paths by class, threshold share, power and picture
#------------------------------------------------------------------------------
# The routed database with the stage's own extraction, one corner a session:
# setup at SS and hold at FF in both modes, and power at TT without vectors.
# The detailed placement is classed as its stage timed it, before the clock
# tree's repair. The last runs show that the report stops on a SPEF with
# every second net dropped, and the path table on a path without its slack.
TRIAL_1200_CLASSES := $(TRIAL_1200)/classes
TRIAL_1200_PARTS   := route_func_slow route_func_fast route_shift_slow route_shift_fast route_func_typical dplace_func_slow
TRIAL_1200_TABLES  := route_func_slow route_func_fast route_shift_fast dplace_func_slow

# Arguments: build folder, functional SDC, report folder
define trial_1200_classes
	@mkdir -p $(3)
	@for part in $(TRIAL_1200_PARTS); do \
	  set -- $$(echo $$part | tr _ ' '); \
	  if [ $$1 = route ]; then inputs="DB=$(1)/9_route.odb SPEF=$(1)/9_route.spef"; else inputs="DB=$(1)/7_dplace.odb SPEF=placement"; fi; \
	  env $$inputs MODE=$$2 CORNER=$$3 FUNC_SDC=$(2) OUT=$(3)/$$part.txt $(PNR) $(PNR_ARGS) scripts/trial_classes.tcl \
	    > $(3)/$$part.log 2>&1 || { grep '^trial_classes\|^Error' $(3)/$$part.log; exit 1; }; \
	  grep '^trial_classes:' $(3)/$$part.log; \
	done
	@python3 scripts/trial_classes.py $(foreach part,$(TRIAL_1200_TABLES),$(3)/$(part).txt) > $(3)/worst_paths.txt \
	    || { cat $(3)/worst_paths.txt; exit 1; }
	@cat $(3)/worst_paths.txt
	@python3 scripts/vt_share.py $(1)/9_route.def > $(3)/vt_share.txt || { cat $(3)/vt_share.txt; exit 1; }
	@cat $(3)/vt_share.txt
endef

trial-1200-report: $(TRIAL_1200)/9_route.odb runs/layout_trial_1200.png
	$(call trial_1200_classes,$(TRIAL_1200),$(TRIAL_1200_SDC),$(TRIAL_1200_CLASSES))

	@mkdir -p $(TRIAL_1200_CLASSES)/fault
	@awk '/^\*D_NET/ { count++; skip = count % 2 == 0 } !skip; /^\*END/ { skip = 0 }' $(TRIAL_1200)/9_route.spef \
	    > $(TRIAL_1200_CLASSES)/fault/9_route.spef
	@! DB=$(TRIAL_1200)/9_route.odb SPEF=$(TRIAL_1200_CLASSES)/fault/9_route.spef MODE=func CORNER=slow FUNC_SDC=$(TRIAL_1200_SDC) \
	    OUT=$(TRIAL_1200_CLASSES)/fault/func_slow.txt $(PNR) $(PNR_ARGS) scripts/trial_classes.tcl \
	    > $(TRIAL_1200_CLASSES)/fault/func_slow.log 2>&1
	@grep '^trial_classes: FAIL .* drivers with loads have no parasitics' $(TRIAL_1200_CLASSES)/fault/func_slow.log
	@rm $(TRIAL_1200_CLASSES)/fault/9_route.spef
	@sed '0,/slack (MET)/{/slack (MET)/d}' $(TRIAL_1200_CLASSES)/route_func_slow.txt > $(TRIAL_1200_CLASSES)/fault/route_func_slow.txt
	@! python3 scripts/trial_classes.py $(TRIAL_1200_CLASSES)/fault/route_func_slow.txt > $(TRIAL_1200_CLASSES)/fault/worst_paths.txt
	@grep '^trial_classes: FAIL .* path lacks its slack' $(TRIAL_1200_CLASSES)/fault/worst_paths.txt
	@echo "trial-1200-report: the report stopped on a SPEF with every second net dropped, and the table on a path without its slack"

# The same report on the build at the signed-off period, for comparison. It
# reads that folder, writes only into the trial's, and fails if the folder's
# databases change while it runs.
trial-1200-base:
	@mkdir -p $(TRIAL_1200)/base
	@md5sum $(BUILD)/7_dplace.odb $(BUILD)/9_route.odb $(BUILD)/9_route.spef > $(TRIAL_1200)/base/inputs.md5
	$(call trial_1200_classes,$(BUILD),$(FUNC_SDC),$(TRIAL_1200)/base)
	@md5sum --quiet -c $(TRIAL_1200)/base/inputs.md5

runs/layout_trial_1200.png: $(TRIAL_1200)/9_route.odb scripts/routed_image.tcl
	DEF=$(TRIAL_1200)/9_route.def IMAGE=$(TRIAL_1200)/layout_trial_1200.png $(VIEWER) scripts/routed_image.tcl \
	    > $(TRIAL_1200)/image.log 2>&1
	cp $(TRIAL_1200)/layout_trial_1200.png $@
