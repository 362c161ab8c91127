#==============================================================================
# tell_apart.mk: release 1.4, ECO 1 and release 1.5 benches told apart
#==============================================================================

.PHONY: tell-apart

#------------------------------------------------------------------------------
# Sources of the earlier releases
#------------------------------------------------------------------------------
# Release 1.4 is commit 42bb886. ECO 1 is release 1.4's RTL at commit cc0ff34
# with that commit's RTL patch applied, which must apply without fuzz or
# offset. Both are taken from git, so a checkout without either commit fails.
TELL_APART   ?= build/tell_apart
TELL_14      := $(TELL_APART)/release_1_4
TELL_ECO1    := $(TELL_APART)/eco1
RELEASE_14   := 42bb886
RELEASE_ECO1 := cc0ff34
TELL_ARGS    := +pclk_ns=2.5 +load_pclk=clk

RTL_14       := $(patsubst rtl/%,$(TELL_14)/rtl/%,$(RTL_FILES))
RTL_ECO1     := $(patsubst rtl/%,$(TELL_ECO1)/rtl/%,$(RTL_FILES))
SRAMS_14     := $(patsubst tb/%,$(TELL_14)/tb/%,$(SRAM_MODELS))

BENCH_ON_14   = $(SIM) $(SIM_ARGS) $(RTL_14) $(SRAMS_14) $(RTL_CELLS) tb/nbc_tb.sv $(SIM_TOP) nbc_tb
BENCH_ON_ECO1 = $(SIM) $(SIM_ARGS) $(RTL_ECO1) $(SRAMS_14) $(RTL_CELLS) tb/nbc_tb.sv $(SIM_TOP) nbc_tb
BENCH_14_ON   = $(SIM) $(SIM_ARGS) $(RTL_FILES) $(SRAM_MODELS) $(RTL_CELLS) $(TELL_14)/tb/nbc_tb.sv $(SIM_TOP) nbc_tb
BENCH_ON      = $(SIM) $(SIM_ARGS) $(RTL_FILES) $(SRAM_MODELS) $(RTL_CELLS) tb/nbc_tb.sv $(SIM_TOP) nbc_tb

QUALITY_BEAT := ^BENCH FAIL workload: output beat

#------------------------------------------------------------------------------
# Runs
#------------------------------------------------------------------------------
# Each bench that must fail is checked for the failure that tells the
# releases apart, so that a failure for another reason fails the target:
# the ID register on the earlier RTL, and the quality field of a base alone
# for release 1.4's bench on the release 1.5 RTL.
tell-apart:
	@for commit in $(RELEASE_14) $(RELEASE_ECO1); do \
	  git cat-file -e $$commit^{commit} 2>/dev/null || { echo "tell-apart: commit $$commit is not in this checkout"; exit 1; }; \
	done
	@rm -rf $(TELL_APART) && mkdir -p $(TELL_14) $(TELL_ECO1)
	@git archive $(RELEASE_14) rtl tb tests/cases | tar -x -C $(TELL_14)
	@git archive $(RELEASE_ECO1) rtl | tar -x -C $(TELL_ECO1)
	@git show $(RELEASE_ECO1):eco/eco1/rtl.patch > $(TELL_ECO1)/rtl.patch
	@patch -d $(TELL_ECO1) -p1 --fuzz=0 --no-backup-if-mismatch < $(TELL_ECO1)/rtl.patch > $(TELL_ECO1)/patch.log 2>&1 \
	    && ! grep -q 'offset\|fuzz' $(TELL_ECO1)/patch.log \
	    || { cat $(TELL_ECO1)/patch.log; echo "tell-apart: ECO 1's RTL patch does not apply cleanly"; exit 1; }

	@! $(BENCH_ON_14) +test=apb $(TELL_ARGS) +cases=tests/cases/ > $(TELL_APART)/bench_15_on_rtl_14.log 2>&1
	@grep -m 1 "^BENCH FAIL apb: register read at 0xc008 ended with PSLVERR" $(TELL_APART)/bench_15_on_rtl_14.log
	@echo "tell-apart: the release 1.5 bench failed on the release 1.4 RTL at the ID register"

	@! $(BENCH_ON_ECO1) +test=apb $(TELL_ARGS) +cases=tests/cases/ > $(TELL_APART)/bench_15_on_rtl_eco1.log 2>&1
	@grep -m 1 "^BENCH FAIL apb: ID at 0xc008 reads 0x4e421401, expected 0x4e421500" $(TELL_APART)/bench_15_on_rtl_eco1.log
	@echo "tell-apart: the release 1.5 bench failed on the ECO 1 RTL at the ID value"

	@! $(BENCH_14_ON) +test=workload $(TELL_ARGS) +cases=$(TELL_14)/tests/cases/ > $(TELL_APART)/bench_14_on_rtl_15.log 2>&1
	@grep -m 1 "$(QUALITY_BEAT)" $(TELL_APART)/bench_14_on_rtl_15.log
	@set -- $$(grep -m 1 "$(QUALITY_BEAT)" $(TELL_APART)/bench_14_on_rtl_15.log \
	    | sed -n 's/.*expected tlast=\([01]\) tdata=0x\([0-9a-f]*\), seen tlast=\([01]\) tdata=0x\([0-9a-f]*\).*/\1 0x\2 \3 0x\4/p'); \
	  test "$$#" = 4 && test "$$1" = "$$3" && test $$(( ($$2 ^ $$4) & ~0xFF0000 )) = 0 \
	    || { echo "tell-apart: the release 1.4 bench did not fail on the quality field alone"; exit 1; }
	@echo "tell-apart: the release 1.4 bench failed on the release 1.5 RTL in the quality field"

	@for test in apb short workload; do \
	  $(BENCH_ON) +test=$$test $(TELL_ARGS) +cases=tests/cases/ > $(TELL_APART)/bench_15_on_rtl_15_$$test.log 2>&1 \
	    && tail -1 $(TELL_APART)/bench_15_on_rtl_15_$$test.log | grep -qx "BENCH PASS" \
	    || { grep "BENCH FAIL" $(TELL_APART)/bench_15_on_rtl_15_$$test.log; echo "tell-apart: $$test failed on the release 1.5 RTL"; exit 1; }; \
	done
	@echo "tell-apart: the release 1.5 bench passed its apb, short and workload runs on the release 1.5 RTL"
