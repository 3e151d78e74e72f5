PYTHON ?= python3
MODEL_BUILD := build/h_model

# numpy gets one thread, so the model never takes more than its share of the host
MODEL_RUN := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(PYTHON)

.PHONY: model-check cases

model-check:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_RUN) model/check_model.py --cases tests/cases --out $(MODEL_BUILD)/cases

cases:
	$(MODEL_RUN) model/gen_cases.py tests/cases
