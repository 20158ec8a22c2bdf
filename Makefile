# GLDPC engine

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(CURDIR)/build/flow
NUM_CORES ?= 8

# The platform's list without SDF*, plus DFFHQx4, which has no scan twin. Synthesis maps no
# scan flop either way, and the repairs must be free to size the SDFHx1 that the scan swap
# leaves (run 03 missed setup at an SDFHx1 driving 25 fF). The platform overwrites this
# variable, so it only takes effect from make's command line.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

RESULTS = $(WORK_HOME)/results/asap7/gldpc_engine/base
REPORTS = $(WORK_HOME)/reports/asap7/gldpc_engine/base

.PHONY: restore resume-plan synth outline floorplan place cts grt route eco eco-empty ci-place check-floorplan report-place image-place image-final signoff-early clean-flow

# Flow stages, resumed by content: each stage is stamped with the hashes of its committed
# inputs (flow/stages.txt), and a run starts at the first stage whose inputs changed
FLOW_SETTINGS = NUM_CORES=$(NUM_CORES) DONT_USE_CELLS=$(DONT_USE_CELLS)
STAGES = python3 $(CURDIR)/scripts/stages.py
stamp = $(STAGES) record $(RESULTS) $(1) --settings '$(FLOW_SETTINGS)'

restore:
	$(STAGES) restore $(RESULTS) --settings '$(FLOW_SETTINGS)'

# The stages that a run would keep and rerun, without touching the results
resume-plan:
	$(STAGES) plan $(RESULTS) --settings '$(FLOW_SETTINGS)'

synth: restore
	$(ORFS) synth
	$(call stamp,synth)

floorplan: synth
	$(ORFS) floorplan
	$(call stamp,floorplan)

place: floorplan
	$(ORFS) place
	$(call stamp,place)

cts: place
	$(ORFS) cts
	$(call stamp,cts)

grt: cts
	$(ORFS) $(RESULTS)/5_1_grt.odb
	$(call stamp,grt)

route: grt
	$(ORFS) route
	$(call stamp,route)

# Setup and hold repair on the routed database, written as 5_route.odb for the finish
include flow/eco.mk
# ORFS's run target always runs, so a current stamp skips it: otherwise ECO 1's build, started
# beside sign-off, would write the base's final database again while sign-off reads it
eco: route
	if [ -f $(RESULTS)/stamps/eco.json ]; then echo "stages: eco kept"; else \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && $(call stamp,eco); fi

# The outline from the synthesized area, as flow/outline.tcl derived the fixed numbers in
# flow/floorplan.mk
outline:
	FLOW_HOME=$(FLOW_HOME) tclsh flow/outline.tcl $(REPORTS)/synth_stat.txt $(REPORTS)/outline.mk
	cat $(REPORTS)/outline.mk

clean-flow:
	rm -rf $(WORK_HOME)

# Checks
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
SCAN_CHAIN_COUNT ?= 16
CHECK_DESIGN ?= $(firstword $(wildcard $(RESULTS)/3_place.odb) $(RESULTS)/3_3_place_gp.odb)
CHECK_OPENROAD = PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit -threads 1

# Gate for CI: through global placement, then constraints, macros and supplies in every mode
ci-place: floorplan
	$(ORFS) 3_3_place_gp
	for sdc in flow func shift; do \
		DB=$(RESULTS)/3_3_place_gp.odb SDC=constraints/$$sdc.sdc $(CHECK_OPENROAD) scripts/check_place.tcl || exit 1; \
	done

# Floorplan targets on the placed design, after global placement if no detailed one exists,
# or on CHECK_DESIGN (a database or a DEF)
check-floorplan:
	DESIGN=$(CHECK_DESIGN) SYNTH_STAT=$(REPORTS)/synth_stat.txt CONFIG=flow/floorplan.mk CHAINS=$(SCAN_CHAIN_COUNT) \
		$(CHECK_OPENROAD) scripts/check_floorplan.tcl

# Sign-off's early checks on the placed design
signoff-early:
	signoff run signoff/gldpc_engine.toml -j $(NUM_CORES) --early $(RESULTS)/3_place.odb --out build/signoff_early

# Timing, utilization and density of the placed design, or of CHECK_DESIGN
report-place:
	DB=$(CHECK_DESIGN) SDC=constraints/flow.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/report_placement.tcl > $(REPORTS)/place_report.txt
	grep '^report' $(REPORTS)/place_report.txt

# Layout picture of the placed design
image-place:
	echo "read_db $(RESULTS)/3_place.odb" > $(REPORTS)/write_def.tcl
	echo "write_def $(RESULTS)/3_place.def" >> $(REPORTS)/write_def.tcl
	$(CHECK_OPENROAD) $(REPORTS)/write_def.tcl
	DEF=$(RESULTS)/3_place.def PNG=$(REPORTS)/3_place.png PLATFORM_DIR=$(PLATFORM_DIR) \
		klayout -b -zz -r scripts/layout_image.py


# Routed layout picture from the final GDS
image-final:
	GDS=$(RESULTS)/6_final.gds PNG=$(REPORTS)/6_final.png \
		klayout -b -zz -r scripts/gds_image.py

# Model, bench, sign-off and own checks
include $(sort $(wildcard mk/*.mk))

# Functional ECO 1 on the released database, and metal-only ECO 2 on ECO 1's
include eco/eco1/eco1.mk
include eco/eco2/eco2.mk

# The ECO with no edits on the routed database of WORK_HOME: every net must keep its routing
eco-empty:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_empty ECO_EDITS=0
	python3 scripts/compare_def_nets.py $(RESULTS)/5_4_eco_empty_before.def $(RESULTS)/5_4_eco_empty_after.def
