PYTHON ?= python3
MODEL_BUILD := build/h_model

.PHONY: model-check cases

model-check:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/check_model.py --cases tests/cases --out $(MODEL_BUILD)/cases

cases:
	$(PYTHON) model/gen_cases.py tests/cases
