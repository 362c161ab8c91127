#==============================================================================
# function.mk: ECO 1 sources, test vectors, testbench and sign-off
#==============================================================================

ECO1          := eco/eco1
ECO1_SRC      := build/eco1/src
ECO1_CASES    := $(ECO1)/cases
ECO1_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1)/design.json"))["files"]))')
ECO1_BENCH    := $(ECO1_SRC)/tb/nbc_tb.sv
ECO1_SRAMS    := $(addprefix $(ECO1_SRC)/,$(SRAM_MODELS))
ECO1_CONFIG   := signoff/nemours_bc_eco1.toml
ECO1_GENERATE := python3 $(ECO1)/gen_cases.py --model-dir $(ECO1_SRC)/model

.PHONY: eco1-src eco1-cases eco1-cases-check eco1-function eco1-bench-short eco1-tell-apart

#------------------------------------------------------------------------------
# Patched copies of the RTL, model and testbench
#------------------------------------------------------------------------------
# The copies are made afresh whenever the sums of the release sources and
# the patches change, and left alone otherwise, because the layout and
# running simulations read them. A hunk that needs fuzz or an offset fails
# as well as one that is rejected, so that a patch is never applied to
# release sources that have moved under it.
ECO1_SOURCES = $(shell find rtl model tb -type f ! -name '*.pyc' | sort) $(ECO1)/rtl.patch $(ECO1)/model.patch $(ECO1)/tb.patch
ECO1_STAMP  := $(ECO1_SRC)/sources.md5

eco1-src:
	@mkdir -p $(dir $(ECO1_SRC))
	@md5sum $(ECO1_SOURCES) > $(ECO1_SRC).md5.new
	@if cmp -s $(ECO1_SRC).md5.new $(ECO1_STAMP); then \
	  rm $(ECO1_SRC).md5.new; echo "eco1-src: $(ECO1_SRC) is up to date"; exit 0; \
	fi; \
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && cp -r rtl model tb $(ECO1_SRC)/ && rm -rf $(ECO1_SRC)/model/__pycache__; \
	for part in rtl model tb; do \
	  patch -d $(ECO1_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $(ECO1)/$$part.patch > $(ECO1_SRC)/patch_$$part.log 2>&1 \
	    && ! grep -q 'offset\|fuzz' $(ECO1_SRC)/patch_$$part.log \
	    || { cat $(ECO1_SRC)/patch_$$part.log; rm -rf $(ECO1_SRC) $(ECO1_SRC).md5.new; \
	         echo "eco1-src: $(ECO1)/$$part.patch does not apply cleanly"; exit 1; }; \
	done; \
	mv $(ECO1_SRC).md5.new $(ECO1_STAMP); \
	echo "eco1-src: rtl, model and tb patched in $(ECO1_SRC)"

#------------------------------------------------------------------------------
# Test vectors
#------------------------------------------------------------------------------
# eco1-cases rewrites the committed vectors. eco1-cases-check compares them
# with a fresh generation, and once more with a copy whose first quality
# beat carries the release 1.4 value, which it must fail on.
ECO1_CASES_CHECK := build/eco1/cases_check

eco1-cases: eco1-src
	@$(ECO1_GENERATE) --out $(ECO1_CASES)
	@echo "eco1-cases: $(ECO1_CASES) regenerated"

eco1-cases-check: eco1-src
	@rm -rf $(ECO1_CASES_CHECK) && mkdir -p $(ECO1_CASES_CHECK)
	@$(ECO1_GENERATE) --out $(ECO1_CASES_CHECK)/fresh
	@diff -r -x README.rst $(ECO1_CASES_CHECK)/fresh $(ECO1_CASES) \
	    || { echo "eco1-cases-check: $(ECO1_CASES) differs from a fresh generation"; exit 1; }
	@cp -r $(ECO1_CASES) $(ECO1_CASES_CHECK)/fault
	@sed -i '3s/^\(...\)../\100/' $(ECO1_CASES_CHECK)/fault/expect_quality.hex
	@! diff -r -q -x README.rst $(ECO1_CASES_CHECK)/fresh $(ECO1_CASES_CHECK)/fault > $(ECO1_CASES_CHECK)/fault.log
	@grep "expect_quality.hex" $(ECO1_CASES_CHECK)/fault.log
	@echo "eco1-cases-check: the committed cases equal a fresh generation, and the check failed on a changed quality"

#------------------------------------------------------------------------------
# Sign-off of the function
#------------------------------------------------------------------------------
eco1-function: eco1-src
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_eco1_function -j $(SIGNOFF_J)

eco1-bench-short: eco1-src
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff_eco1_bench -j $(SIGNOFF_J)

#------------------------------------------------------------------------------
# Benches told apart
#------------------------------------------------------------------------------
# The release bench and vectors must fail on the ECO 1 RTL, and only in the
# quality field of a base. The ECO 1 bench and vectors must fail on the
# release RTL at the ID register, and pass on the ECO 1 RTL.
ECO1_TELL      := build/eco1/tell_apart
ECO1_TELL_ARGS := +pclk_ns=2.5 +load_pclk=clk
ECO1_ON_ECO1   := $(SIM) $(SIM_ARGS) $(ECO1_RTL) $(ECO1_SRAMS) $(RTL_CELLS) $(ECO1_BENCH) $(SIM_TOP) nbc_tb
ECO1_ON_BASE   := $(SIM) $(SIM_ARGS) $(RTL_FILES) $(SRAM_MODELS) $(RTL_CELLS) $(ECO1_BENCH) $(SIM_TOP) nbc_tb
BASE_ON_ECO1   := $(SIM) $(SIM_ARGS) $(ECO1_RTL) $(ECO1_SRAMS) $(RTL_CELLS) tb/nbc_tb.sv $(SIM_TOP) nbc_tb
QUALITY_FAIL   := ^BENCH FAIL workload: output beat

eco1-tell-apart: eco1-src
	@rm -rf $(ECO1_TELL) && mkdir -p $(ECO1_TELL)

	@! $(BASE_ON_ECO1) +test=workload $(ECO1_TELL_ARGS) > $(ECO1_TELL)/release_bench_on_eco1.log 2>&1
	@grep -m 1 "$(QUALITY_FAIL)" $(ECO1_TELL)/release_bench_on_eco1.log
	@set -- $$(grep -m 1 "$(QUALITY_FAIL)" $(ECO1_TELL)/release_bench_on_eco1.log \
	    | sed -n 's/.*expected tlast=\([01]\) tdata=0x\([0-9a-f]*\), seen tlast=\([01]\) tdata=0x\([0-9a-f]*\).*/\1 0x\2 \3 0x\4/p'); \
	  test "$$#" = 4 && test "$$1" = "$$3" && test $$(( ($$2 ^ $$4) & ~0xFF0000 )) = 0 \
	    || { echo "eco1-tell-apart: the release bench did not fail on the quality field alone"; exit 1; }
	@echo "eco1-tell-apart: the release bench failed on the ECO 1 RTL in the quality field"

	@! $(ECO1_ON_BASE) +test=apb $(ECO1_TELL_ARGS) +cases=$(ECO1_CASES)/ > $(ECO1_TELL)/eco1_bench_on_release.log 2>&1
	@grep -m 1 "^BENCH FAIL apb: register read at 0xc008 ended with PSLVERR" $(ECO1_TELL)/eco1_bench_on_release.log
	@echo "eco1-tell-apart: the ECO 1 bench failed on the release RTL at the ID register"

	@for test in apb short workload; do \
	  $(ECO1_ON_ECO1) +test=$$test $(ECO1_TELL_ARGS) +cases=$(ECO1_CASES)/ > $(ECO1_TELL)/eco1_bench_on_eco1_$$test.log 2>&1 \
	    && tail -1 $(ECO1_TELL)/eco1_bench_on_eco1_$$test.log | grep -qx "BENCH PASS" \
	    || { grep "BENCH FAIL" $(ECO1_TELL)/eco1_bench_on_eco1_$$test.log; echo "eco1-tell-apart: $$test failed on the ECO 1 RTL"; exit 1; }; \
	done
	@echo "eco1-tell-apart: the ECO 1 bench passed its apb, short and workload runs on the ECO 1 RTL"
