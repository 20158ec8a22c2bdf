# Physical-design and scan checks

FLOW_HOME ?= /opt/orfs/flow
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
CHECKS_RESULTS ?= $(WORK_HOME)/results/asap7/gldpc_engine/base
CHECKS_DIR ?= $(CURDIR)/build/checks
CHECKS_THREADS ?= 4

# Databases and netlists
SCAN_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
SCAN_CHAINS ?= $(CHECKS_RESULTS)/scan_chains.txt
STAGE_DB ?= $(CHECKS_RESULTS)/5_route.odb
CLONE_REPORT ?= $(WORK_HOME)/reports/asap7/gldpc_engine/base/3_3_clone.rpt
CLOCK_DB ?= $(CHECKS_RESULTS)/4_cts.odb
SHIFT_DB ?= $(CHECKS_RESULTS)/4_cts.odb
SHIFT_EXTRA_SDC ?=
SPARE_DB ?= $(CHECKS_RESULTS)/6_final.odb
SPARE_GDS ?= $(CHECKS_RESULTS)/6_final.gds
SPARE_CHAINS ?= $(SCAN_CHAINS)
SPARE_USED ?=

# Liberty of one corner, SS or FF, with the macros' typical views
CHECKS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
checks_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(CHECKS_LIB_DIR)/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
	$(CHECKS_LIB_DIR)/fakeram_256x128.lib $(CHECKS_LIB_DIR)/fakeregfile_128x64.lib
CHECKS_SLOW_LIBS ?= $(call checks_libs,SS)
CHECKS_FAST_LIBS ?= $(call checks_libs,FF)

CHECKS_OPENROAD = FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -exit -threads $(CHECKS_THREADS)

.PHONY: keepout-gds scan-check stage-report clone-record clock-report shift-check spare-check vt-check lib-spef-check lib-spef-cases

# Scan shift through every chain
scan-check:
	python3 $(CURDIR)/scripts/scan_shift_check.py $(SCAN_NETLIST) $(SCAN_CHAINS) --work $(CHECKS_DIR)/scan_shift

# Stage shares of the period at the slow corner
stage-report:
	mkdir -p $(CHECKS_DIR)/stage
	cp $(STAGE_DB) $(CHECKS_DIR)/stage/
	cd $(CHECKS_DIR)/stage && DB=$(notdir $(STAGE_DB)) LIBS='$(CHECKS_SLOW_LIBS)' SDC=$(CURDIR)/constraints/flow.sdc \
		REPORT=stage_report.txt $(CHECKS_OPENROAD) -log stage_report.log $(CURDIR)/scripts/stage_report.tcl

# Register cloning on the placed database
clone-record:
	python3 $(CURDIR)/scripts/check_clone_report.py $(CLONE_REPORT)

# Clock tree at each corner, one session a corner
clock-report:
	mkdir -p $(CHECKS_DIR)/clock
	cp $(CLOCK_DB) $(CHECKS_DIR)/clock/
	cd $(CHECKS_DIR)/clock && DB=$(notdir $(CLOCK_DB)) CORNER=slow LIBS='$(CHECKS_SLOW_LIBS)' \
		SDC=$(CURDIR)/constraints/flow.sdc REPORT=clock_slow.txt \
		$(CHECKS_OPENROAD) -log clock_slow.log $(CURDIR)/scripts/clock_report.tcl
	cd $(CHECKS_DIR)/clock && DB=$(notdir $(CLOCK_DB)) CORNER=fast LIBS='$(CHECKS_FAST_LIBS)' \
		SDC=$(CURDIR)/constraints/flow.sdc REPORT=clock_fast.txt \
		$(CHECKS_OPENROAD) -log clock_fast.log $(CURDIR)/scripts/clock_report.tcl

# Clocks and SI hold checks in shift mode
shift-check:
	mkdir -p $(CHECKS_DIR)/shift
	cp $(SHIFT_DB) $(CHECKS_DIR)/shift/
	cd $(CHECKS_DIR)/shift && DB=$(notdir $(SHIFT_DB)) LIBS='$(CHECKS_FAST_LIBS)' SDC=$(CURDIR)/constraints/shift.sdc \
		EXTRA_SDC='$(abspath $(SHIFT_EXTRA_SDC))' REPORT=shift_check.txt \
		$(CHECKS_OPENROAD) -log shift_check.log $(CURDIR)/scripts/shift_timing_check.tcl

# No M1 to M4 shape in the 30 x 30 um keep-out of the final GDS
KEEPOUT_GDS ?= $(CHECKS_RESULTS)/6_final.gds
keepout-gds:
	klayout -b -zz -r $(CURDIR)/scripts/check_keepout_gds.py -rd gds=$(KEEPOUT_GDS) -rd size=30

# Spare cell groups in the database, then in the GDS as placed. Set SPARE_GDS empty to check a
# placed database, which has no GDS. SPARE_USED names the file of spares an ECO connected, one
# instance a line; those are checked as connected, every other spare as before.
spare-check:
	mkdir -p $(CHECKS_DIR)/spare
	cp $(SPARE_DB) $(CHECKS_DIR)/spare/
	cd $(CHECKS_DIR)/spare && DB=$(notdir $(SPARE_DB)) CHAINS=$(abspath $(SPARE_CHAINS)) LIST=spare_list.txt \
		USED=$(if $(strip $(SPARE_USED)),$(abspath $(strip $(SPARE_USED)))) \
		$(CHECKS_OPENROAD) -log spare_check.log $(CURDIR)/scripts/spare_check.tcl
	$(if $(strip $(SPARE_GDS)),klayout -b -zz -r $(CURDIR)/scripts/spare_check_gds.py -rd gds=$(SPARE_GDS) \
		-rd list=$(CHECKS_DIR)/spare/spare_list.txt,@echo "spare check: GDS part not run, SPARE_GDS is empty")

# Vt shares of the cells against the requirements' bar of 35% SLVT; the script states what a
# cell is. MAX_SLVT is the bar in percent.
VT_DB ?= $(CHECKS_RESULTS)/6_final.odb
MAX_SLVT ?= 35
vt-check:
	mkdir -p $(CHECKS_DIR)/vt
	cd $(CHECKS_DIR)/vt && DB=$(abspath $(VT_DB)) MAX_SLVT=$(MAX_SLVT) REPORT=vt_share.txt \
		$(CHECKS_OPENROAD) -log vt_share.log $(CURDIR)/scripts/vt_share.tcl

# Input pin loads of the committed Liberty views, SS and FF, against the extracted parasitics
# that the build's views were written from, with the load pins' capacitance at each corner
LIB_CHECK_VIEWS ?= $(CURDIR)/views
LIB_CHECK_SPEF ?= $(VIEWS_DIR)/gldpc_engine.spef
LIB_CHECK_DB ?= $(CHECKS_RESULTS)/6_final.odb
lib-spef-check:
	mkdir -p $(CHECKS_DIR)/lib_spef
	cd $(CHECKS_DIR)/lib_spef && DB=$(abspath $(LIB_CHECK_DB)) LOADS=port_loads.txt \
		$(CHECKS_OPENROAD) -log port_loads.log $(CURDIR)/scripts/port_loads.tcl
	status=0; \
	python3 $(CURDIR)/scripts/check_lib_spef.py --view $(LIB_CHECK_VIEWS)/gldpc_engine_ss.lib --spef $(LIB_CHECK_SPEF) \
		--loads $(CHECKS_DIR)/lib_spef/port_loads.txt --libs $(CHECKS_SLOW_LIBS) \
		--report $(CHECKS_DIR)/lib_spef/lib_spef_ss.txt || status=1; \
	python3 $(CURDIR)/scripts/check_lib_spef.py --view $(LIB_CHECK_VIEWS)/gldpc_engine_ff.lib --spef $(LIB_CHECK_SPEF) \
		--loads $(CHECKS_DIR)/lib_spef/port_loads.txt --libs $(CHECKS_FAST_LIBS) \
		--report $(CHECKS_DIR)/lib_spef/lib_spef_ff.txt || status=1; \
	exit $$status

# The Liberty check's cases on hand-written inputs, each passing or failing as listed
lib-spef-cases:
	bash $(CURDIR)/tests/lib_spef_cases.sh
