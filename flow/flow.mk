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
	NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) FINAL_FROM=$(FINAL_FROM)
run_stage = mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports && \
	$(STAGE_ENV) $(3) $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit $(1) \
	> $(FLOW_DIR)/logs/$(2).log 2>&1 || { tail -40 $(FLOW_DIR)/logs/$(2).log; exit 1; }

COMMON_TCL := flow/common.tcl constraints/mce_func.sdc constraints/mce_shift.sdc

# Stages depend on a digest of their inputs rather than on the files, so a
# fresh checkout with new dates rebuilds only what changed in content.
digest = $(FLOW_DIR)/digest/$(1).sha
INPUTS_synth := $(sort $(wildcard rtl/*.sv)) flow/config.mk flow/synth_canonicalize.tcl constraints/mce_func.sdc flow/grade_libs.py
INPUTS_2_floorplan := $(COMMON_TCL) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_replace.tcl flow/pdn.tcl
INPUTS_3_2_scan := $(COMMON_TCL) flow/place_global.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl
INPUTS_3_place := $(COMMON_TCL) flow/place_detail.tcl flow/report_place.tcl
INPUTS_4_1_tree := $(COMMON_TCL) flow/cts.tcl flow/clock_leaves.tcl flow/scan_reorder.tcl
INPUTS_4_cts := $(COMMON_TCL) flow/cts_repair.tcl flow/report_cts.tcl
INPUTS_5_1_grt := $(COMMON_TCL) flow/route_global.tcl flow/report_route.tcl
INPUTS_5_2_clock := $(COMMON_TCL) flow/route_clock.tcl flow/leaf_guides.tcl flow/clock_routing.tcl
INPUTS_5_2_extract := $(COMMON_TCL) flow/extract.tcl
ECO_STAGE_INPUTS := $(COMMON_TCL) flow/eco_stage.py flow/eco_common.tcl flow/eco_edit.tcl flow/eco_timing.tcl \
	flow/eco_route.tcl flow/eco_route.py flow/copy_guides.tcl flow/extract.tcl flow/leaf_guides.tcl \
	flow/clock_routing.tcl
CLOCK_WINDOWS ?= 0
ifeq ($(CLOCK_WINDOWS),1)
INPUTS_5_2_route := $(COMMON_TCL) flow/route_windows.tcl flow/leaf_guides.tcl flow/clock_routing.tcl flow/route_pass.py
ECO_STAGE_INPUTS += flow/eco_route_classes.tcl
else
INPUTS_5_2_route := $(COMMON_TCL) flow/route_detail.tcl flow/leaf_guides.tcl
endif
INPUTS_5_3_eco := $(ECO_STAGE_INPUTS) flow/eco.tcl flow/eco_nets.txt flow/clock_leaves.tcl
INPUTS_5_4_clock := $(ECO_STAGE_INPUTS) flow/eco_clock.tcl flow/clock_leaves.tcl
INPUTS_5_5_repair := $(ECO_STAGE_INPUTS)
INPUTS_6_final := $(COMMON_TCL) flow/final.tcl
INPUTS_ci_checks := $(COMMON_TCL) flow/check_design.tcl

$(FLOW_DIR)/digest/%.sha: FORCE
	@$(PYTHON) flow/inputs_hash.py $@ $(INPUTS_$*)

FORCE:

.PHONY: FORCE libs synth floorplan place place-global ci-flow check-floorplan check-floorplan-broken

# graded libraries, written at every build
libs:
	$(PYTHON) flow/grade_libs.py --jobs $(NUM_CORES) \
		--source $(FLOW_HOME)/platforms/asap7/lib/NLDM --dest $(LIB_COPY)

# The flow's rule for the netlist and its SDC is not a grouped target, so
# under a parallel make it ran synthesis twice at once, and one run read the
# other's half-written mem.json. It runs serially.
define synthesize
$(ORFS_MAKE) -j1 synth
$(call run_stage,flow/report_synth.tcl,1_report_synth)
@cat $(FLOW_DIR)/reports/synth_count.txt
endef

synth: libs
	$(synthesize)

# The netlist is made here rather than by a second make of synth, so that a
# parallel make runs synthesis and the grading of the libraries once.
$(NETLIST): $(call digest,synth) | libs
	$(synthesize)

# floorplan, macros, pins, scan cells, taps and grid
$(FLOW_DIR)/2_floorplan.odb: $(NETLIST) $(call digest,2_floorplan) | libs
	$(call run_stage,flow/floorplan.tcl,2_floorplan)

# global placement and chain stitching
$(FLOW_DIR)/3_2_scan.odb: $(FLOW_DIR)/2_floorplan.odb $(call digest,3_2_scan) | libs
	$(call run_stage,flow/place_global.tcl,3_1_place_global)

# repair and detailed placement
$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_2_scan.odb $(call digest,3_place) | libs
	$(call run_stage,flow/place_detail.tcl,3_3_place_detail)

floorplan: libs $(FLOW_DIR)/2_floorplan.odb
place-global: libs $(FLOW_DIR)/3_2_scan.odb
place: libs $(FLOW_DIR)/3_place.odb

# design checks at global placement
$(FLOW_DIR)/reports/ci_checks.txt: $(FLOW_DIR)/3_2_scan.odb $(call digest,ci_checks) | libs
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

ci-flow: $(NETLIST) $(FLOW_DIR)/reports/ci_checks.txt check-floorplan check-floorplan-broken

# clock tree, routing and fill
$(FLOW_DIR)/4_1_tree.odb: $(FLOW_DIR)/3_place.odb $(call digest,4_1_tree) | libs
	$(call run_stage,flow/cts.tcl,4_1_tree)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_1_tree.odb $(call digest,4_cts) | libs
	$(call run_stage,flow/cts_repair.tcl,4_cts)

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_cts.odb $(call digest,5_1_grt) | libs
	$(call run_stage,flow/route_global.tcl,5_1_grt)

# The clock wires of the released flow come from one detailed route, on
# guides raised for the trunk and lowered for the leaves. With
# CLOCK_WINDOWS=1 the trunk is routed first, alone, in rounds, and the other
# nets around its held wires, then the leaf nets left above M5 again in
# passes bounded to M2-M5 (flow/clock_routing.tcl). Each round or pass is an
# OpenROAD session of its own, and the repair stages route each net class in
# a session of its own (flow/eco_route_classes.tcl).
ifeq ($(CLOCK_WINDOWS),1)
$(FLOW_DIR)/5_2_clock_0.odb: $(FLOW_DIR)/5_1_grt.odb $(call digest,5_2_clock) | libs
	$(call run_stage,flow/route_clock.tcl,5_2_clock_0,CLOCK_ROUND=0)

$(FLOW_DIR)/5_2_clock_1.odb: $(FLOW_DIR)/5_2_clock_0.odb $(call digest,5_2_clock) | libs
	$(call run_stage,flow/route_clock.tcl,5_2_clock_1,CLOCK_ROUND=1)

$(FLOW_DIR)/5_2_clock_2.odb: $(FLOW_DIR)/5_2_clock_1.odb $(call digest,5_2_clock) | libs
	$(call run_stage,flow/route_clock.tcl,5_2_clock_2,CLOCK_ROUND=2)

$(FLOW_DIR)/5_2_clock_3.odb: $(FLOW_DIR)/5_2_clock_2.odb $(call digest,5_2_clock) | libs
	$(call run_stage,flow/route_clock.tcl,5_2_clock_3,CLOCK_ROUND=3)

$(FLOW_DIR)/5_2_clock_4.odb: $(FLOW_DIR)/5_2_clock_3.odb $(call digest,5_2_clock) | libs
	$(call run_stage,flow/route_clock.tcl,5_2_clock_4,CLOCK_ROUND=4)

$(FLOW_DIR)/5_2_clock_5.odb: $(FLOW_DIR)/5_2_clock_4.odb $(call digest,5_2_clock) | libs
	$(call run_stage,flow/route_clock.tcl,5_2_clock_5,CLOCK_ROUND=5)

$(FLOW_DIR)/5_2_clock.odb: $(FLOW_DIR)/5_2_clock_5.odb
	cp $< $@

$(FLOW_DIR)/5_2_signal.odb: $(FLOW_DIR)/5_2_clock.odb $(FLOW_DIR)/5_1_grt.odb $(call digest,5_2_route) | libs
	$(call run_stage,flow/route_windows.tcl,5_2_signal,DETAIL_PASS=signal)

# A leaf pass runs again when the router stops on a pin without access
# (flow/route_pass.py).
leaf_pass = mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports && $(STAGE_ENV) $(PYTHON) flow/route_pass.py \
	--flow-dir $(FLOW_DIR) --pass $(1) -- $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit \
	flow/route_windows.tcl

$(FLOW_DIR)/5_2_leaf_1.odb: $(FLOW_DIR)/5_2_signal.odb $(call digest,5_2_route) | libs
	$(call leaf_pass,leaf_1)

$(FLOW_DIR)/5_2_leaf_2.odb: $(FLOW_DIR)/5_2_leaf_1.odb $(call digest,5_2_route) | libs
	$(call leaf_pass,leaf_2)

$(FLOW_DIR)/5_2_leaf_3.odb: $(FLOW_DIR)/5_2_leaf_2.odb $(call digest,5_2_route) | libs
	$(call leaf_pass,leaf_3)

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_leaf_3.odb
	cp $< $@
else
$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_1_grt.odb $(call digest,5_2_route) | libs
	$(call run_stage,flow/route_detail.tcl,5_2_route)
endif

# repair on the routed wires, then fill
$(FLOW_DIR)/5_2_route.spef: $(FLOW_DIR)/5_2_route.odb $(call digest,5_2_extract) | libs
	$(call run_stage,flow/extract.tcl,5_2_extract,EXTRACT_DB=$(FLOW_DIR)/5_2_route.odb EXTRACT_SPEF=$@)

# Each repair stage (flow/eco_stage.py) edits the routed database, routes the
# nets it changed, extracts the result and times it again, with timing rounds
# (flow/eco_timing.tcl) until nothing is missed. A stage with nothing to do
# passes its input through. Besides the database it writes its extraction
# and a copy whose guides cover every net, which the next stage starts from.
ECO_STAGE = $(STAGE_ENV) CLOCK_WINDOWS=$(CLOCK_WINDOWS) $(PYTHON) flow/eco_stage.py --threads $(NUM_CORES) --openroad $(OPENROAD)

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/5_2_route.spef $(call digest,5_3_eco) | libs
	$(ECO_STAGE) --stage-dir $(FLOW_DIR)/5_3_eco --edit flow/eco.tcl \
		--input $(FLOW_DIR)/5_2_route.odb --input-spef $(FLOW_DIR)/5_2_route.spef --output $@

# Routed slacks of the repair stage on its own extraction.
report-eco: $(FLOW_DIR)/5_3_eco.odb | libs
	$(call run_stage,flow/report_eco.tcl,report_eco)
	@grep "^eco:" $(FLOW_DIR)/logs/report_eco.log

# Clock repeaters on the repaired, routed database (flow/eco_clock.tcl).
$(FLOW_DIR)/5_4_clock.odb: $(FLOW_DIR)/5_3_eco.odb $(call digest,5_4_clock) | libs
	$(ECO_STAGE) --stage-dir $(FLOW_DIR)/5_4_clock --edit flow/eco_clock.tcl \
		--input $< --input-spef $(FLOW_DIR)/5_3_eco.spef --input-guided $(FLOW_DIR)/5_3_eco_guided.odb --output $@

# A last timing round on the repeater stage's result. Each stage before it
# times its own result, so this one normally finds nothing to repair and
# passes its input through.
$(FLOW_DIR)/5_5_repair.odb: $(FLOW_DIR)/5_4_clock.odb $(call digest,5_5_repair) | libs
	$(ECO_STAGE) --stage-dir $(FLOW_DIR)/5_5_repair --edit flow/eco_timing.tcl \
		--input $< --input-spef $(FLOW_DIR)/5_4_clock.spef --input-guided $(FLOW_DIR)/5_4_clock_guided.odb --output $@

FINAL_FROM ?= 5_5_repair
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/$(FINAL_FROM).odb $(call digest,6_final) | libs
	$(call run_stage,flow/final.tcl,6_final)

# GDS through KLayout
# The technology file names its LEFs from the DEF's folder, so it is written
# there; streamed from elsewhere, the GDS would lose its vias.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,fakeram7_128x64 fakeram7_256x32 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FLOW_DIR)/klayout.lyt:
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $@ --lef-files $(KLAYOUT_LEFS) --reference-dir $(abspath $(FLOW_DIR))

# The kit's SRAM abstracts have no layout, so their cells stay empty.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/klayout.lyt
	mkdir -p $(FLOW_DIR)/logs
	cd $(FLOW_DIR) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mce \
		-rd in_def=6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
		-rd out_file=6_final.tmp.gds -rd tech_file=klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > logs/6_gds.log 2>&1 || { tail -20 logs/6_gds.log; exit 1; }
	mv $(FLOW_DIR)/6_final.tmp.gds $@

# clock arrival at every register by the gate above it
TREE_DB ?= $(FLOW_DIR)/4_cts.odb
TREE_PARASITICS ?= placement
report-tree: | libs
	$(STAGE_ENV) TREE_DB=$(TREE_DB) TREE_PARASITICS=$(TREE_PARASITICS) \
		TREE_REPORT=$(FLOW_DIR)/reports/tree_$(basename $(notdir $(TREE_DB))).txt \
		$(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit flow/report_clock_tree.tcl \
		> $(FLOW_DIR)/logs/report_tree.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/report_tree.log; exit 1; }
	cat $(FLOW_DIR)/reports/tree_$(basename $(notdir $(TREE_DB))).txt | sed -n '/^class/,$$p'

# clock nets routed far longer than their span (flow/report_clock_detours.tcl):
# guides of the global route, or wires of a routed database
DETOUR_DB ?= $(FLOW_DIR)/5_1_grt.odb
DETOUR_SOURCE ?= guides
report-clock-detours: | libs
	$(STAGE_ENV) DETOUR_DB=$(DETOUR_DB) DETOUR_SOURCE=$(DETOUR_SOURCE) \
		DETOUR_REPORT=$(FLOW_DIR)/reports/clock_detours_$(basename $(notdir $(DETOUR_DB))).txt \
		$(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit flow/report_clock_detours.tcl \
		> $(FLOW_DIR)/logs/report_clock_detours.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/report_clock_detours.log; exit 1; }
	@grep "^clock detours" $(FLOW_DIR)/logs/report_clock_detours.log
	@head -11 $(FLOW_DIR)/reports/clock_detours_$(basename $(notdir $(DETOUR_DB))).txt

cts: libs $(FLOW_DIR)/4_cts.odb
route-global: libs $(FLOW_DIR)/5_1_grt.odb
route: libs $(FLOW_DIR)/5_2_route.odb
eco: libs $(FLOW_DIR)/5_5_repair.odb
gds: libs $(FLOW_DIR)/6_final.gds

.PHONY: cts route-global route eco gds report-tree report-eco report-clock-detours
