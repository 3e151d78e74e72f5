# project build; each part keeps its own rules
.DEFAULT_GOAL := help

include model/model.mk
include tb/tb.mk
include flow/flow.mk

help:
	@echo "targets: model-check, bench, synth, floorplan, place, ci-flow, signoff"
