# Reference model

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_ROOT := $(MODEL_DIR)/..
PYTHON ?= python3
BUTTERFLY_WIDTH ?= 16

.PHONY: model-cases model-test

# Regenerate the cases and fail on any difference from the committed files
model-cases:
	$(PYTHON) $(MODEL_DIR)/make_cases.py --width $(BUTTERFLY_WIDTH) --output $(MODEL_ROOT)/tests/cases
	git -C $(MODEL_ROOT) diff --exit-code --stat -- tests/cases
	test -z "$$(git -C $(MODEL_ROOT) status --porcelain -- tests/cases)" || { git -C $(MODEL_ROOT) status --short -- tests/cases; exit 1; }

# Run the self-check
model-test:
	$(PYTHON) $(MODEL_DIR)/test_model.py
