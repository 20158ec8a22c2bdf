# Model, bench, sign-off and CI

SIGNOFF_CONFIG ?= signoff/gldpc_engine.toml
SIGNOFF_CORES ?= 8
PLACED_DB ?= build/flow/results/asap7/gldpc_engine/base/3_3_place_gp.odb

.PHONY: model-test cases lane-test function early ci ci-spare ci-vt final views write-views signoff-run own-checks signoff eco-signoff

# Reference model self-test
model-test:
	python3 model/test_model.py

# Regenerate the test vectors from the model
cases:
	python3 model/gen_cases.py

# SISO lane against the model
lane-test:
	bash tests/unit/run_lane.sh

# Bench, coverage and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# Constraints and taps on the placed database
early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) -j $(SIGNOFF_CORES) --out build/signoff/early

# Landing checks, aimed at 20 minutes
ci: model-test lane-test function eco1-function eco2-model-test eco2-function eco2-bench-release ci-place ci-spare ci-vt \
	lib-spef-cases early check-floorplan

# Spare groups on the placed database, which has no GDS yet
ci-spare: ci-place
	$(MAKE) --no-print-directory spare-check SPARE_DB=$(PLACED_DB) SPARE_GDS=

# Vt shares on the placed database at the bar, and the Vt check's failing cases
ci-vt: ci-place
	$(MAKE) --no-print-directory vt-check VT_DB=$(PLACED_DB)
	bash tests/vt_cases.sh $(PLACED_DB)

# Fill, GDS and the final database
final: eco
	if [ -f $(RESULTS)/stamps/finish.json ]; then echo "stages: finish kept"; else \
		$(ORFS) finish && $(call stamp,finish); fi

# Hand-off views, one session for each corner
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_OPENROAD = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -exit -threads $(NUM_CORES)
views: final
	$(MAKE) --no-print-directory write-views

# The views of the final database as it stands, without running the flow
write-views:
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/gldpc_engine.spef
	DB=$(RESULTS)/6_final.odb CORNER=ss LIBS='$(CHECKS_SLOW_LIBS)' SDC=constraints/func.sdc \
		SPEF=$(VIEWS_DIR)/gldpc_engine.spef OUTPUT=$(VIEWS_DIR) $(VIEWS_OPENROAD) flow/views.tcl
	DB=$(RESULTS)/6_final.odb CORNER=ff LIBS='$(CHECKS_FAST_LIBS)' SDC=constraints/func.sdc \
		SPEF=$(VIEWS_DIR)/gldpc_engine.spef OUTPUT=$(VIEWS_DIR) $(VIEWS_OPENROAD) flow/views.tcl
	DB=$(RESULTS)/6_final.odb CORNER=ss LIBS='$(CHECKS_SLOW_LIBS)' SDC=constraints/shift.sdc SDC_ONLY=shift \
		SPEF=$(VIEWS_DIR)/gldpc_engine.spef OUTPUT=$(VIEWS_DIR) $(VIEWS_OPENROAD) flow/views.tcl
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/gldpc_engine.gds

# Every check of the sign-off on the routed design
SIGNOFF_OUT ?= build/signoff/gldpc_engine
# The run of make signoff writes its figures to runs/signoff.csv, which the record check reads
SIGNOFF_RECORD ?= --record
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D work=$(WORK_HOME) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_RECORD)

# The block's own checks on the routed design; each runs, and make reports every failure
OWN_CHECKS = check-floorplan keepout-gds lef-check scan-check xcheck stage-report clone-record clock-report shift-check spare-check \
	vt-check lib-spef-check
own-checks:
	failed=""; for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check CHECK_DESIGN=$(RESULTS)/6_final.odb NETLIST=$(RESULTS)/6_final.v \
			SCAN_NETLIST=$(RESULTS)/6_final.v STAGE_DB=$(RESULTS)/6_final.odb CLOCK_DB=$(RESULTS)/6_final.odb \
			SHIFT_DB=$(RESULTS)/6_final.odb SPARE_DB=$(RESULTS)/6_final.odb SPARE_GDS=$(RESULTS)/6_final.gds \
			VT_DB=$(RESULTS)/6_final.odb LIB_CHECK_DB=$(RESULTS)/6_final.odb \
			|| failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# From a clean checkout to GDS, the views, sign-off and the own checks, and beside them one
# background job for the ECOs, logged apart and printed at the end
signoff: views
	mkdir -p build/eco1 build/eco2
	status=0; \
	$(MAKE) --no-print-directory eco-signoff > build/eco1/signoff.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	wait $$eco || { status=1; echo "eco1 or eco2: build or sign-off failed"; }; \
	cat build/eco1/signoff.log build/eco2/signoff.log; exit $$status

# ECO 1's build, then ECO 2's, then both sign-offs side by side. ECO 2 starts only once ECO 1's
# finish has written the database that it patches, and ECO 1's sign-off waits for ECO 2's route:
# the route grows to 27 GB, and with two sign-offs beside it the trial reached 35 GB with the
# route still 15 GB short of its peak, so one sign-off was stopped there.
eco-signoff: eco1
	mkdir -p build/eco2
	status=0; \
	if $(MAKE) --no-print-directory eco2-stages > build/eco2/signoff.log 2>&1; then \
		$(MAKE) --no-print-directory eco2-checks >> build/eco2/signoff.log 2>&1 & eco2=$$!; \
		$(MAKE) --no-print-directory eco1-checks || status=1; \
		wait $$eco2 || { status=1; echo "eco2: sign-off or own checks failed"; }; \
	else \
		status=1; echo "eco2: build failed"; \
		$(MAKE) --no-print-directory eco1-checks; \
	fi; \
	exit $$status
