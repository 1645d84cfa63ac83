# =============================================================================
# Makefile    Build, test and sign-off of sunlight-inj
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       := build
THREADS     ?= 4

export PYTHON ?= python3

.PHONY: all test ci model-test sim signoff early check-floorplan clean

all: test

# -----------------------------------------------------------------------------
# Tool commands, then the fragments of each part of the flow
# -----------------------------------------------------------------------------

include tools/tools.mk
include $(wildcard mk/*.mk)
include $(wildcard flow/*.mk)

# -----------------------------------------------------------------------------
# Reference model
# -----------------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q model

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: model-test signoff-function lane-ci lane-equiv lane-equiv-negative early check-floorplan-ci
	@echo "ci: every step passed"

test: ci

signoff-function:
	signoff run signoff/lane.toml --only lock,design,bench --out $(BUILD)/signoff_ci/lane
	signoff run signoff/injector.toml --only lock,design,bench --out $(BUILD)/signoff_ci/injector

clean:
	rm -rf $(BUILD)/*
