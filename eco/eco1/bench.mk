# Functional ECO 1: bench targets

ECO1_PERIOD_NS = 0.889
ECO1_RUN_SECONDS = 300
ECO1_RELEASE_SRC = $(CURDIR)/build/eco1/release_src
ECO1_RELEASE_BENCH = $(CURDIR)/build/eco1/release_bench
ECO1_TEST_MODE_BENCH = $(CURDIR)/build/eco1/test_mode_bench
ECO1_RULE = (dec_data|dec_sof|dec_eof) [0-9a-fx]+ while dec_valid 0|stat_word [0-9a-fx]+ while stat_valid 0

# Runs named as sign-off names them, plusargs joined by commas
ECO1_RELEASE_RUNS = test=framing test=reset,phase=output,reset_edges=4,seed=13 \
                    test=reset,phase=random,seed=16,verilator+rand+reset+2,verilator+seed+16 \
                    test=reset,phase=load,reset_edges=4,seed=11,test_mode=1
ECO1_TEST_MODE_RUNS = test=iterations,test_mode=1 test=reset,phase=output,reset_edges=4,seed=13,test_mode=1 \
                      test=reset,phase=last_half,resets=16,reset_edges=11,seed=14,test_mode=1

ECO1_SYNTH = $(ECO1_RESULTS)/1_2_yosys.v
ECO1_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(ECO1_SYNTH))
ECO1_NETLIST_NAME = $(notdir $(patsubst %/,%,$(dir $(ECO1_NETLIST))))_$(basename $(notdir $(ECO1_NETLIST)))
ECO1_XCHECK_DIR = $(CURDIR)/build/eco1/xcheck/$(ECO1_NETLIST_NAME)

.PHONY: eco1-bench-release eco1-bench-test-mode eco1-xcheck

# Build the main bench from a source copy: $(1) the copy, $(2) the build folder
define eco1_build_bench
	@echo "building the bench from $(1) in $(2)"
	rm -rf $(2) && mkdir -p $(2)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module gldpc_engine_tb --Mdir $(2)/obj \
	  $(addprefix $(1)/,$(shell cat rtl/files.txt)) $(1)/tb/models/*.sv $(1)/tb/gldpc_engine_tb.sv -o bench \
	  > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; echo "FAIL: bench build, log in $(2)/build.log"; exit 1; }
endef

# Run each named run of a built bench: $(1) the build folder, $(2) the runs, $(3) pass or rule as the
# expected end. A run that times out, or ends on another line, meets neither.
define eco1_run_bench
	@failed=0; \
	for run in $(2); do \
	  log=$(1)/$$(echo $$run | tr ',=' '__').log; \
	  plusargs="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(ECO1_PERIOD_NS)"; \
	  echo "running $$run"; \
	  timeout $(ECO1_RUN_SECONDS) $(1)/obj/bench $$plusargs > $$log 2>&1; status=$$?; \
	  verdict=$$(grep -E 'BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ $(3) = pass ] && [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "  passes: $$(grep 'checks of the gated outputs' $$log)"; \
	  elif [ $(3) = rule ] && [ $$status -ne 124 ] && echo "$$verdict" | grep -Eq 'BENCH FAIL .*($(ECO1_RULE))'; then \
	    echo "  fails on the rule as expected: $$verdict"; \
	  else \
	    echo "  UNEXPECTED (exit $$status): $${verdict:-no verdict}, log in $$log"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]
endef

# Patch the copy again only when a patch is newer, so that these targets leave a running sign-off's copy alone
$(ECO1_SRC)/tb/gldpc_engine_tb.sv $(ECO1_SRC)/tb/xcheck_tb.sv: $(ECO1_DIR)/rtl.patch $(ECO1_DIR)/tb.patch
	$(MAKE) eco1-src

# Patched bench on release 1.0's RTL, which must fail every run on the rule
eco1-bench-release:
	rm -rf $(ECO1_RELEASE_SRC) && mkdir -p $(ECO1_RELEASE_SRC)
	cp -r rtl tb $(ECO1_RELEASE_SRC)/
	patch -d $(ECO1_RELEASE_SRC) -p1 --no-backup-if-mismatch < $(ECO1_DIR)/tb.patch
	$(call eco1_build_bench,$(ECO1_RELEASE_SRC),$(ECO1_RELEASE_BENCH))
	$(call eco1_run_bench,$(ECO1_RELEASE_BENCH),$(ECO1_RELEASE_RUNS),rule) \
	  || { echo "FAIL: the patched bench does not fail release 1.0 on the rule in every run"; exit 1; }
	@echo "PASS: the patched bench fails release 1.0's RTL on the rule in every run"

# Patched bench on the patched RTL with test_mode held at 1, beside sign-off's runs
eco1-bench-test-mode: $(ECO1_SRC)/tb/gldpc_engine_tb.sv
	$(call eco1_build_bench,$(ECO1_SRC),$(ECO1_TEST_MODE_BENCH))
	$(call eco1_run_bench,$(ECO1_TEST_MODE_BENCH),$(ECO1_TEST_MODE_RUNS),pass) \
	  || { echo "FAIL: a test-mode run fails on the patched RTL"; exit 1; }
	@echo "PASS: every test-mode run passes on the patched RTL"

# Four-state check with the patched bench, on the ECO's synthesis netlist unless NETLIST names another
eco1-xcheck: $(ECO1_SRC)/tb/xcheck_tb.sv
	FLOW_HOME=$(FLOW_HOME) python3 $(CURDIR)/scripts/xcheck.py $(ECO1_NETLIST) --bench $(ECO1_SRC)/tb/xcheck_tb.sv \
	  --work $(ECO1_XCHECK_DIR)
