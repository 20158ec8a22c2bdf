# Functional ECO 1: decoded output and status at 0 while not valid

ECO1_DIR = $(CURDIR)/eco/eco1
ECO1_SRC = $(CURDIR)/build/eco1/src
ECO1_CONFIG = signoff/gldpc_engine_eco1.toml

.PHONY: eco1-src eco1-function eco1-synth eco1 eco1-plan eco1-route eco1-finish eco1-views eco1-signoff-run eco1-own-checks eco1-checks eco1-signoff

ECO1_RESULTS = $(WORK_HOME)/results/asap7/gldpc_engine/eco1
ECO1_REPORTS = $(WORK_HOME)/reports/asap7/gldpc_engine/eco1
ECO1_LOGS = $(WORK_HOME)/logs/asap7/gldpc_engine/eco1
ECO1_RTL = $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('eco/eco1/design.json'))['files']))"))
ECO1_ORFS = $(ORFS) FLOW_VARIANT=eco1 VERILOG_FILES='$(ECO1_RTL)'

# Patch a copy of the release's RTL and benches
eco1-src:
	$(CURDIR)/scripts/patched_copy.sh $(ECO1_SRC) $(ECO1_DIR)/rtl.patch $(ECO1_DIR)/tb.patch

# Synthesize the patched RTL, the ECO's reference netlist
eco1-synth: eco1-src
	$(ECO1_ORFS) synth

# The patch's cells: one gate a port bit, and two tree buffers a valid, each driving 16 or 17
# gates over up to 75 um of wire from beside the valid's gating cell
export ECO1_GATE_CELL = AND2x2_ASAP7_75t_L
export ECO1_TREE_CELL = BUFx8_ASAP7_75t_L

# Thread count of the ECO's session, pinned so that its route repeats exactly
ECO1_THREADS ?= 8

# ECO 1's stages, stamped by content like the base's (eco/eco1/stages.txt), so that ECO 2, which
# starts from ECO 1's final database, reruns neither the route nor the finish
ECO1_SETTINGS = $(FLOW_SETTINGS) ECO1_THREADS=$(ECO1_THREADS) ECO1_GATE_CELL=$(ECO1_GATE_CELL) ECO1_TREE_CELL=$(ECO1_TREE_CELL)
ECO1_STAGES = BASE_RESULTS=$(RESULTS) $(STAGES) --table $(ECO1_DIR)/stages.txt
eco1_stamp = $(ECO1_STAGES) record $(ECO1_RESULTS) $(1) --settings '$(ECO1_SETTINGS)'
eco1_kept = [ -f $(ECO1_RESULTS)/stamps/$(1).json ] && echo "eco1 stages: $(1) kept"

# The ECO on release 1.0's final database, which the base flow rebuilds, then fill, GDS and
# the final report in the ECO's own results
eco1: final
	$(ECO1_STAGES) restore $(ECO1_RESULTS) --settings '$(ECO1_SETTINGS)'
	$(MAKE) --no-print-directory eco1-src
	$(call eco1_kept,synth) || { $(ECO1_ORFS) synth && $(call eco1_stamp,synth); }
	$(call eco1_kept,route) || { $(MAKE) --no-print-directory eco1-route && $(call eco1_stamp,route); }
	$(call eco1_kept,finish) || { $(MAKE) --no-print-directory eco1-finish && $(call eco1_stamp,finish); }

# The stages that ECO 1's build would keep and rerun
eco1-plan:
	$(ECO1_STAGES) plan $(ECO1_RESULTS) --settings '$(ECO1_SETTINGS)'

# The ECO's stages on the final database as it stands, without running the base flow
eco1-route:
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	cp $(RESULTS)/6_final.odb $(ECO1_RESULTS)/5_0_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_0_start.sdc
	$(ECO1_ORFS) NUM_CORES=$(ECO1_THREADS) run RUN_SCRIPT=$(ECO1_DIR)/eco1.tcl RUN_LOG_NAME_STEM=5_eco1 \
		GLDPC_FLOW_DIR=$(CURDIR)/flow ECO1_DIR=$(ECO1_DIR) ROUTE_THREADS=$(ECO1_THREADS) \
		ECO1_SLOW_LIBS='$(CHECKS_SLOW_LIBS)' ECO1_FAST_LIBS='$(CHECKS_FAST_LIBS)'
	cp $(ECO1_RESULTS)/5_0_start.sdc $(ECO1_RESULTS)/5_route.sdc

eco1-finish:
	$(ECO1_ORFS) do-finish
	$(ECO1_ORFS) do-gds

# Bench, coverage and mutants on the patched RTL
eco1-function: eco1-src
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/eco1_function
include $(ECO1_DIR)/bench.mk

# Release 1.1's views, apart from release 1.0's
ECO1_VIEWS = $(CURDIR)/build/eco1/views
eco1-views:
	$(MAKE) --no-print-directory write-views RESULTS=$(ECO1_RESULTS) VIEWS_DIR=$(ECO1_VIEWS)

# The ECO's sign-off, with its frozen table and goals
ECO1_SIGNOFF_OUT ?= build/signoff/gldpc_engine_eco1
eco1-signoff-run:
	signoff run $(ECO1_CONFIG) -D work=$(WORK_HOME) -j $(SIGNOFF_CORES) --out $(ECO1_SIGNOFF_OUT) $(SIGNOFF_RECORD)

# The block's own checks on the ECO's final database, with the patched four-state bench; the
# scan chains and the clone record are the release's, which the ECO keeps
ECO1_OWN_CHECKS = check-floorplan keepout-gds lef-check scan-check eco1-xcheck stage-report clone-record clock-report shift-check spare-check \
	vt-check lib-spef-check
eco1-own-checks:
	failed=""; for check in $(ECO1_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check CHECK_DESIGN=$(ECO1_RESULTS)/6_final.odb NETLIST=$(ECO1_RESULTS)/6_final.v \
			SCAN_NETLIST=$(ECO1_RESULTS)/6_final.v SCAN_CHAINS=$(RESULTS)/scan_chains.txt \
			STAGE_DB=$(ECO1_RESULTS)/6_final.odb CLOCK_DB=$(ECO1_RESULTS)/6_final.odb SHIFT_DB=$(ECO1_RESULTS)/6_final.odb \
			KEEPOUT_GDS=$(ECO1_RESULTS)/6_final.gds VIEWS_DIR=$(ECO1_VIEWS) CHECKS_DIR=$(CURDIR)/build/eco1/checks \
			SPARE_DB=$(ECO1_RESULTS)/6_final.odb SPARE_GDS=$(ECO1_RESULTS)/6_final.gds SPARE_CHAINS=$(RESULTS)/scan_chains.txt \
			VT_DB=$(ECO1_RESULTS)/6_final.odb LIB_CHECK_DB=$(ECO1_RESULTS)/6_final.odb LIB_CHECK_VIEWS=$(CURDIR)/views/eco1 \
			XCHECK_DIR=$(CURDIR)/build/eco1/xcheck || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1 own checks failed:$$failed"; exit 1; fi

# The views, sign-off and own checks of ECO 1's final database as it stands
eco1-checks:
	$(MAKE) --no-print-directory eco1-views
	status=0; $(MAKE) --no-print-directory eco1-signoff-run || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; exit $$status

# From release 1.0's rebuilt database to the ECO's sign-off and own checks
eco1-signoff: eco1
	$(MAKE) --no-print-directory eco1-checks
