# project build; each part keeps its own rules
.DEFAULT_GOAL := help

include model/model.mk
include tb/tb.mk
include flow/flow.mk
include gatesim/gatesim.mk
include flow/checks.mk
include flow/handoff.mk

SIGNOFF_JOBS ?= 8

help:
	@echo "targets: test, signoff, model-check, bench, function-ci, synth, floorplan, place, cts, route, gds, ci-flow, early, picture, handoff"

# function checks of every landing: lock, design, bench, coverage and mutants
FUNCTION_JOBS ?= $(SIGNOFF_JOBS)
function-ci: libs
	signoff run signoff/mce.toml --only lock,design,bench,coverage,mutants --out build/signoff_function -j $(FUNCTION_JOBS)

# constraints and taps on the database placed by ci-flow
early: $(FLOW_DIR)/3_2_scan.odb
	signoff run signoff/mce.toml --early $(FLOW_DIR)/3_2_scan.odb --out build/signoff_early -j $(SIGNOFF_JOBS)

# placement picture for runs/
picture: $(FLOW_DIR)/3_place.odb
	$(STAGE_ENV) PICTURE_DB=$(FLOW_DIR)/3_place.odb PICTURE_BOXES=$(FLOW_DIR)/reports/boxes.txt \
		$(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
	$(PYTHON) flow/picture.py $(FLOW_DIR)/reports/boxes.txt $(FLOW_DIR)/reports/place.png

# test of every landing
# The function checks run beside the flow, and the early sign-off beside the
# flow's own checks once the design is placed. Every part runs to its end,
# and any failure fails the target. Flow threads, function jobs and the model
# add up to the 15 cores of a CI machine.
TEST_FLOW_CORES ?= 10
TEST_FUNCTION_JOBS ?= 5

test:
	@$(MAKE) --no-print-directory -k -j 6 --output-sync=target NUM_CORES=$(TEST_FLOW_CORES) \
		FUNCTION_JOBS=$(TEST_FUNCTION_JOBS) model-check function-ci ci-flow early flow-unit

# unit tests of flow code that runs without a layout
flow-unit:
	tclsh flow/tests/clock_windows_test.tcl
	$(PYTHON) flow/tests/eco_route_test.py

# whole sign-off of the routed block, then the project's own checks; every
# part runs, and any failure fails the target. SIGNOFF_ARGS=--record writes
# runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
signoff: $(FLOW_DIR)/6_final.gds
	@status=0; \
	signoff run signoff/mce.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k scan-sim xprop-sim checks || status=1; \
	exit $$status

.PHONY: help function-ci early picture test signoff flow-unit
