# Reference model and test cases

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_PYTHON ?= python3
CASE_DIR ?= $(MODEL_DIR)/../tests/cases

.PHONY: cases model-test

# Regenerate every case file from the model
cases:
	$(MODEL_PYTHON) $(MODEL_DIR)/cases.py --out $(CASE_DIR)

# Run the model's unit checks
model-test:
	$(MODEL_PYTHON) -m pytest -q -p no:cacheprovider $(MODEL_DIR)/test_model.py
