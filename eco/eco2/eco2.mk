# Metal-only ECO 2: flags of a cut frame kept

ECO2_DIR = $(CURDIR)/eco/eco2
ECO2_SRC = $(CURDIR)/build/eco2/src
ECO2_CONFIG = signoff/gldpc_engine_eco2.toml
ECO2_RESULTS = $(WORK_HOME)/results/asap7/gldpc_engine/eco2
ECO2_REPORTS = $(WORK_HOME)/reports/asap7/gldpc_engine/eco2
ECO2_LOGS = $(WORK_HOME)/logs/asap7/gldpc_engine/eco2
ECO2_RTL = $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('eco/eco2/design.json'))['files']))" 2>/dev/null))
ECO2_ORFS = $(ORFS) FLOW_VARIANT=eco2 VERILOG_FILES='$(ECO2_RTL)'
ECO2_PATCHES = $(ECO1_DIR)/rtl.patch $(ECO1_DIR)/tb.patch $(ECO2_DIR)/rtl.patch $(ECO2_DIR)/model.patch

.PHONY: eco2-src eco2-synth eco2-function image-eco2 eco2 eco2-stages eco2-plan eco2-route eco2-finish eco2-views eco2-signoff-run eco2-own-checks eco2-checks eco2-signoff eco2-xcheck

# Patch a copy of release 1.2's RTL, benches and model, ECO 1's patches first; ECO 2 needs no bench change
eco2-src:
	$(CURDIR)/scripts/patched_copy.sh $(ECO2_SRC) $(ECO2_PATCHES)

# Synthesize the patched RTL, the ECO's reference netlist
eco2-synth: eco2-src
	$(ECO2_ORFS) synth

# Bench, coverage and mutants on the patched RTL
eco2-function: eco2-src
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/eco2_function
include $(ECO2_DIR)/bench.mk

# Thread count of the ECO's session, pinned so that its route repeats exactly
ECO2_THREADS ?= 8

# ECO 2's stages, stamped by content (eco/eco2/stages.txt)
ECO2_SETTINGS = $(FLOW_SETTINGS) ECO2_THREADS=$(ECO2_THREADS)
ECO2_STAGES = ECO1_RESULTS=$(ECO1_RESULTS) $(STAGES) --table $(ECO2_DIR)/stages.txt
eco2_stamp = $(ECO2_STAGES) record $(ECO2_RESULTS) $(1) --settings '$(ECO2_SETTINGS)'
eco2_kept = [ -f $(ECO2_RESULTS)/stamps/$(1).json ] && echo "eco2 stages: $(1) kept"

# The ECO on ECO 1's final database, which make rebuilds
eco2: eco1
	$(MAKE) --no-print-directory eco2-stages

# ECO 2's stages on ECO 1's final database as it stands
eco2-stages:
	$(ECO2_STAGES) restore $(ECO2_RESULTS) --settings '$(ECO2_SETTINGS)'
	$(MAKE) --no-print-directory eco2-src
	$(call eco2_kept,synth) || { $(ECO2_ORFS) synth && $(call eco2_stamp,synth); }
	$(call eco2_kept,route) || { $(MAKE) --no-print-directory eco2-route && $(call eco2_stamp,route); }
	$(call eco2_kept,finish) || { $(MAKE) --no-print-directory eco2-finish && $(call eco2_stamp,finish); }

# The stages that ECO 2's build would keep and rerun
eco2-plan:
	$(ECO2_STAGES) plan $(ECO2_RESULTS) --settings '$(ECO2_SETTINGS)'

# The patch in metal on ECO 1's final database, with the slack at the changed pins
eco2-route:
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS)
	cp $(ECO1_RESULTS)/6_final.odb $(ECO2_RESULTS)/5_0_start.odb
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_0_start.sdc
	$(ECO2_ORFS) NUM_CORES=$(ECO2_THREADS) run RUN_SCRIPT=$(ECO2_DIR)/eco2.tcl RUN_LOG_NAME_STEM=5_eco2 \
		GLDPC_FLOW_DIR=$(CURDIR)/flow ECO2_DIR=$(ECO2_DIR) ECO1_DIR=$(ECO1_DIR) ROUTE_THREADS=$(ECO2_THREADS) \
		ECO2_SLOW_LIBS='$(CHECKS_SLOW_LIBS)' ECO2_FAST_LIBS='$(CHECKS_FAST_LIBS)'
	cp $(ECO2_RESULTS)/5_0_start.sdc $(ECO2_RESULTS)/5_route.sdc

eco2-finish:
	$(ECO2_ORFS) do-finish
	$(ECO2_ORFS) do-gds

# Release 1.3's views of ECO 2
ECO2_VIEWS = $(CURDIR)/build/eco2/views
eco2-views:
	$(MAKE) --no-print-directory write-views RESULTS=$(ECO2_RESULTS) VIEWS_DIR=$(ECO2_VIEWS)

# The ECO's sign-off, with its frozen table and goals
ECO2_SIGNOFF_OUT ?= build/signoff/gldpc_engine_eco2
eco2-signoff-run:
	signoff run $(ECO2_CONFIG) -D work=$(WORK_HOME) -j $(SIGNOFF_CORES) --out $(ECO2_SIGNOFF_OUT) $(SIGNOFF_RECORD)

# Four-state check with ECO 2's bench, on the ECO's synthesis netlist unless NETLIST names another
ECO2_SYNTH = $(ECO2_RESULTS)/1_2_yosys.v
ECO2_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(ECO2_SYNTH))
ECO2_NETLIST_NAME = $(notdir $(patsubst %/,%,$(dir $(ECO2_NETLIST))))_$(basename $(notdir $(ECO2_NETLIST)))
eco2-xcheck: eco2-src
	FLOW_HOME=$(FLOW_HOME) python3 $(CURDIR)/scripts/xcheck.py $(ECO2_NETLIST) --bench $(ECO2_SRC)/tb/xcheck_tb.sv \
	  --work $(CURDIR)/build/eco2/xcheck/$(ECO2_NETLIST_NAME)

# The block's own checks on ECO 2's final database; the chains and the clone record are the
# base's, which the ECO keeps, and the spare check takes the spares that the ECO used
ECO2_USED_SPARES = $(ECO2_DIR)/used_spares.txt
ECO2_OWN_CHECKS = check-floorplan keepout-gds lef-check scan-check eco2-xcheck stage-report clone-record clock-report shift-check spare-check \
	vt-check lib-spef-check
eco2-own-checks:
	failed=""; for check in $(ECO2_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check CHECK_DESIGN=$(ECO2_RESULTS)/6_final.odb NETLIST=$(ECO2_RESULTS)/6_final.v \
			SCAN_NETLIST=$(ECO2_RESULTS)/6_final.v SCAN_CHAINS=$(RESULTS)/scan_chains.txt \
			STAGE_DB=$(ECO2_RESULTS)/6_final.odb CLOCK_DB=$(ECO2_RESULTS)/6_final.odb SHIFT_DB=$(ECO2_RESULTS)/6_final.odb \
			KEEPOUT_GDS=$(ECO2_RESULTS)/6_final.gds VIEWS_DIR=$(ECO2_VIEWS) CHECKS_DIR=$(CURDIR)/build/eco2/checks \
			SPARE_DB=$(ECO2_RESULTS)/6_final.odb SPARE_GDS=$(ECO2_RESULTS)/6_final.gds SPARE_CHAINS=$(RESULTS)/scan_chains.txt \
			VT_DB=$(ECO2_RESULTS)/6_final.odb LIB_CHECK_DB=$(ECO2_RESULTS)/6_final.odb LIB_CHECK_VIEWS=$(CURDIR)/views/eco2 \
			SPARE_USED=$(ECO2_USED_SPARES) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco2 own checks failed:$$failed"; exit 1; fi

# The views, sign-off and own checks of ECO 2's final database as it stands
eco2-checks:
	$(MAKE) --no-print-directory eco2-views
	status=0; $(MAKE) --no-print-directory eco2-signoff-run || status=1; \
	$(MAKE) --no-print-directory eco2-own-checks || status=1; exit $$status

# From ECO 1's rebuilt database to ECO 2's sign-off and own checks
eco2-signoff: eco2
	$(MAKE) --no-print-directory eco2-checks

# Picture of the ECO's region from its GDS, the used spares in red and the changed flops in black
ECO2_IMAGE = $(CURDIR)/build/eco2/eco2_region.png
image-eco2:
	mkdir -p $(dir $(ECO2_IMAGE))
	DB=$(ECO2_RESULTS)/6_final.odb USED=$(ECO2_USED_SPARES) CHANGED=$(ECO2_DIR)/changed_flops.txt \
		MARKS=$(CURDIR)/build/eco2/eco2_marks.txt $(CHECK_OPENROAD) scripts/eco_marks.tcl
	GDS=$(ECO2_RESULTS)/6_final.gds MARKS=$(CURDIR)/build/eco2/eco2_marks.txt PNG=$(ECO2_IMAGE) WIDTH=700 MARGIN=8 \
		klayout -b -zz -r scripts/eco_region_image.py
