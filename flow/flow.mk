FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
NUM_CORES ?= 8
LANES ?= 3

FLOW_RUN ?= lanes$(LANES)
FLOW_DIR := build/flow/$(FLOW_RUN)
LIB_COPY := build/lib/asap7

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command
# line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_DIR))/orfs \
	FLOW_HOME=$(FLOW_HOME) LANES=$(LANES) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

ORFS_RESULTS := $(FLOW_DIR)/orfs/results/asap7/mce/base
NETLIST := $(ORFS_RESULTS)/1_2_yosys.v

STAGE_ENV = LANES=$(LANES) FLOW_DIR=$(FLOW_DIR) LIB_COPY=$(LIB_COPY) NETLIST=$(NETLIST) \
	NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME)
run_stage = mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports && \
	$(STAGE_ENV) $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit $(1) \
	> $(FLOW_DIR)/logs/$(2).log 2>&1 || { tail -40 $(FLOW_DIR)/logs/$(2).log; exit 1; }

COMMON_TCL := flow/common.tcl constraints/mce_func.sdc constraints/mce_shift.sdc

.PHONY: libs synth floorplan place place-global ci-flow check-floorplan check-floorplan-broken

# graded libraries, written at every build
libs:
	$(PYTHON) flow/grade_libs.py --jobs $(NUM_CORES) \
		--source $(FLOW_HOME)/platforms/asap7/lib/NLDM --dest $(LIB_COPY)

synth: libs
	$(ORFS_MAKE) synth
	$(call run_stage,flow/report_synth.tcl,1_report_synth)
	@cat $(FLOW_DIR)/reports/synth_count.txt

$(NETLIST):
	$(MAKE) synth

# floorplan, macros, pins, scan cells, taps and grid
$(FLOW_DIR)/2_floorplan.odb: $(NETLIST) $(COMMON_TCL) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_replace.tcl flow/pdn.tcl | libs
	$(call run_stage,flow/floorplan.tcl,2_floorplan)

# global placement and chain stitching
$(FLOW_DIR)/3_2_scan.odb: $(FLOW_DIR)/2_floorplan.odb flow/place_global.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl | libs
	$(call run_stage,flow/place_global.tcl,3_1_place_global)

# repair and detailed placement
$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_2_scan.odb flow/place_detail.tcl | libs
	$(call run_stage,flow/place_detail.tcl,3_3_place_detail)

floorplan: libs $(FLOW_DIR)/2_floorplan.odb
place-global: libs $(FLOW_DIR)/3_2_scan.odb
place: libs $(FLOW_DIR)/3_place.odb

# design checks at global placement
$(FLOW_DIR)/reports/ci_checks.txt: $(FLOW_DIR)/3_2_scan.odb flow/check_design.tcl | libs
	$(call run_stage,flow/check_design.tcl,3_4_check_design)

check-floorplan: $(FLOW_DIR)/3_2_scan.odb | libs
	$(STAGE_ENV) CHECK_DB=$(FLOW_DIR)/3_2_scan.odb $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit flow/check_floorplan.tcl

# the floorplan check must reject a copy with a rotated macro and a moved pin
check-floorplan-broken: $(FLOW_DIR)/3_2_scan.odb | libs
	$(STAGE_ENV) $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit flow/break_floorplan.tcl \
		> $(FLOW_DIR)/logs/break_floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/break_floorplan.log; exit 1; }
	if $(STAGE_ENV) CHECK_DB=$(FLOW_DIR)/broken.odb $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit \
		flow/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan_broken.log 2>&1; then \
		echo "check_floorplan passed a broken floorplan"; exit 1; fi
	grep -q "FAIL: every macro has its planned orientation.*g_bank.2..u_fwd.u_macro R0" $(FLOW_DIR)/logs/check_floorplan_broken.log
	grep -q "FAIL: every pin is on its planned edge.*psel" $(FLOW_DIR)/logs/check_floorplan_broken.log
	@echo "check_floorplan rejected the broken copy:"
	@grep "FAIL" $(FLOW_DIR)/logs/check_floorplan_broken.log

ci-flow: synth $(FLOW_DIR)/reports/ci_checks.txt check-floorplan check-floorplan-broken
