CASES_PYTHON ?= python3

.PHONY: cases check-cases test-model

cases:
	OPENBLAS_NUM_THREADS=1 $(CASES_PYTHON) tests/gen_cases.py

check-cases:
	OPENBLAS_NUM_THREADS=1 $(CASES_PYTHON) tests/gen_cases.py --check

test-model:
	OPENBLAS_NUM_THREADS=1 $(CASES_PYTHON) tests/test_model.py
