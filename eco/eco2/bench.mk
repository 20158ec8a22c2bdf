# Metal-only ECO 2: case data and bench targets

ECO2_PERIOD_NS = 0.889
ECO2_RUN_SECONDS = 300
ECO2_CASES = tests/cases/eco2
ECO2_MODEL_TEST = $(CURDIR)/build/eco2/model_test
ECO2_RELEASE_SRC = $(CURDIR)/build/eco2/release_src
ECO2_RELEASE_BENCH = $(CURDIR)/build/eco2/release_bench
ECO2_BENCH = $(CURDIR)/build/eco2/bench

# The framing run as ECO 2's design file gives it, plusargs joined by commas
ECO2_FRAMING_RUN = test=framing,cases=$(ECO2_CASES)

# Frames of ECO 2's framing case whose status carries the flags of a cut frame
ECO2_CARRIED_FRAMES = 0 4 5

.PHONY: eco2-model-test eco2-cases eco2-bench-release

# Self-test of the patched model, in a copy of its own so that its encoder cache stays out of the patched sources
eco2-model-test: eco2-src
	rm -rf $(ECO2_MODEL_TEST) && mkdir -p $(ECO2_MODEL_TEST)
	cp -r $(ECO2_SRC)/model $(ECO2_MODEL_TEST)/
	PYTHONDONTWRITEBYTECODE=1 python3 $(ECO2_MODEL_TEST)/model/test_model.py

# Write ECO 2's framing case from the patched model, then check that release 1.2's sequence is kept in it
eco2-cases: eco2-src
	@echo "eco2 cases: writing the framing case into $(ECO2_CASES) from $(ECO2_SRC)/model"
	PYTHONDONTWRITEBYTECODE=1 python3 $(ECO2_SRC)/model/gen_cases.py --out $(ECO2_CASES) --cache $(CURDIR)/build/model framing
	@for suffix in in out; do \
	  python3 -c 'import sys; body = lambda path: open(path).read().split("\n", 1)[1]; sys.exit(body(sys.argv[1]) not in body(sys.argv[2]))' \
	    tests/cases/framing.$$suffix $(ECO2_CASES)/framing.$$suffix \
	    || { echo "FAIL: $(ECO2_CASES)/framing.$$suffix does not hold release 1.2's sequence"; exit 1; }; \
	  echo "eco2 cases: framing.$$suffix holds the lines of release 1.2's framing.$$suffix"; \
	done

# Run the framing run of a built bench on ECO 2's case data: $(1) the build folder, $(2) the log's name, $(3) more
# plusargs. Sets status and verdict.
define eco2_run_framing
	log=$(1)/$(2).log; \
	plusargs="+$$(echo $(ECO2_FRAMING_RUN) | sed 's/,/ +/g') $(3) +period_ns=$(ECO2_PERIOD_NS)"; \
	echo "running $(ECO2_FRAMING_RUN)$(if $(3), $(3)) in $(1)"; \
	timeout $(ECO2_RUN_SECONDS) $(1)/obj/bench $$plusargs > $$log 2>&1; status=$$?; \
	verdict=$$(grep -E 'BENCH (PASS|FAIL)' $$log | tail -1)
endef

# Frames of a log's status mismatches that differ from the expectation only by missing configuration or
# iteration flags, with "other" for any other failure: $(1) the log
define eco2_carry_misses
	{ grep -E 'mismatch|BENCH FAIL' $(1) | grep -vE 'status: expected|BENCH FAIL [0-9]+ mismatching' | sed 's/^/other: /'; \
	  sed -nE 's/.*frame ([0-9]+) status: expected ([0-9a-f]{8}) .*, got ([0-9a-f]{8}) .*/\1 \2 \3/p' $(1) | \
	  while read frame expected got; do \
	    missing=$$(( 0x$$expected ^ 0x$$got )); \
	    if [ $$missing -ne 0 ] && [ $$(( missing & ~0xc000 )) -eq 0 ] && [ $$(( 0x$$got & missing )) -eq 0 ]; then \
	      echo $$frame; else echo "other: frame $$frame expected $$expected got $$got"; fi; \
	  done; } | sort -n | uniq | tr '\n' ' ' | sed 's/ $$//'
endef

# Patched bench on release 1.2's RTL, ECO 1's, which must fail the framing run on the carried flags and nothing
# else, then on the patched RTL, which must pass it. The first run stops at the first mismatch as sign-off's does,
# the second lists them all.
eco2-bench-release: eco2-src
	@test -f $(ECO2_CASES)/framing.in || { echo "FAIL: no ECO 2 case data in $(ECO2_CASES), run make eco2-cases"; exit 1; }
	rm -rf $(ECO2_RELEASE_SRC) && mkdir -p $(ECO2_RELEASE_SRC)
	cp -r rtl $(ECO2_SRC)/tb $(ECO2_RELEASE_SRC)/
	patch -d $(ECO2_RELEASE_SRC) -p1 --no-backup-if-mismatch < $(ECO1_DIR)/rtl.patch
	$(call eco1_build_bench,$(ECO2_RELEASE_SRC),$(ECO2_RELEASE_BENCH))
	$(call eco1_build_bench,$(ECO2_SRC),$(ECO2_BENCH))
	@$(call eco2_run_framing,$(ECO2_RELEASE_BENCH),framing,); \
	frames="$$($(call eco2_carry_misses,$$log))"; \
	if [ $$status -ne 124 ] && [ "$$frames" = "$(firstword $(ECO2_CARRIED_FRAMES))" ]; then \
	  echo "  fails on the carried flags as expected: $$verdict"; \
	else \
	  echo "FAIL: release 1.2 does not fail on frame $(firstword $(ECO2_CARRIED_FRAMES))'s carried flags (exit $$status, '$$frames'):"; \
	  echo "  $${verdict:-no verdict}, log in $$log"; exit 1; \
	fi
	@$(call eco2_run_framing,$(ECO2_RELEASE_BENCH),framing_all,+mismatch_limit=100); \
	frames="$$($(call eco2_carry_misses,$$log))"; \
	if [ $$status -ne 124 ] && echo "$$verdict" | grep -q '^BENCH FAIL' && [ "$$frames" = "$(ECO2_CARRIED_FRAMES)" ]; then \
	  echo "  misses the carried flags of frames $$frames and nothing else: $$verdict"; \
	else \
	  echo "FAIL: release 1.2 misses '$$frames', expected the carried flags of frames $(ECO2_CARRIED_FRAMES) alone (exit $$status):"; \
	  echo "  $${verdict:-no verdict}, log in $$log"; exit 1; \
	fi
	@$(call eco2_run_framing,$(ECO2_BENCH),framing,); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "  passes: $$(grep 'status words checked' $$log)"; \
	else \
	  echo "FAIL: the patched RTL fails the framing run (exit $$status): $${verdict:-no verdict}, log in $$log"; exit 1; \
	fi
	@echo "PASS: the patched bench fails release 1.2's RTL on the carried flags alone and passes the patched RTL"
