MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CASES_DIR := $(abspath $(MODEL_DIR)/../tests/cases)
MODEL_PYTHON ?= python3

# numpy is held to one thread, so every run repeats exactly
MODEL_RUN := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON)

.PHONY: cases cases-check model-check

# TEST VECTORS
cases:
	$(MODEL_RUN) $(MODEL_DIR)/gen_cases.py --out $(CASES_DIR)

cases-check:
	$(MODEL_RUN) $(MODEL_DIR)/gen_cases.py --out $(CASES_DIR) --check

# SCHEDULE AND ERROR CHECKS
# Both checks run when the first fails, so one run lists every miss.
model-check:
	status=0; \
	$(MODEL_RUN) $(MODEL_DIR)/bank_check.py || status=1; \
	$(MODEL_RUN) $(MODEL_DIR)/dspc_model.py --error-check || status=1; \
	exit $$status
