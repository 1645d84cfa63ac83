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

ci: model-test ci-function check-floorplan-ci
	@echo "ci: every step passed"

test: ci

# Constraints and taps of both levels on their placed databases
early: lane-early injector-early

# The functional checks of both levels run side by side, four cores each
SIGNOFF_FUNCTION := lock,design,bench,mutants,coverage

signoff-function:
	@mkdir -p $(BUILD)/signoff_ci
	status=0; \
	signoff run signoff/injector.toml --only $(SIGNOFF_FUNCTION) -j 4 --out $(BUILD)/signoff_ci/injector \
	    > $(BUILD)/signoff_ci/injector.log 2>&1 & top=$$!; \
	signoff run signoff/lane.toml --only $(SIGNOFF_FUNCTION) -j 4 --out $(BUILD)/signoff_ci/lane \
	    > $(BUILD)/signoff_ci/lane.log 2>&1 || status=1; \
	wait $$top || status=1; \
	grep -v "^ *note:" $(BUILD)/signoff_ci/injector.log $(BUILD)/signoff_ci/lane.log; \
	exit $$status

# In CI the top's mutants take longest, about twice the lane's functional
# checks, so the lane's flow through placement, its equivalence proof, the
# bench's bad cases and both early checks run in their shadow.
ci-function:
	@mkdir -p $(BUILD)/signoff_ci
	status=0; \
	signoff run signoff/injector.toml --only $(SIGNOFF_FUNCTION) -j 4 --out $(BUILD)/signoff_ci/injector \
	    > $(BUILD)/signoff_ci/injector.log 2>&1 & top=$$!; \
	signoff run signoff/lane.toml --only $(SIGNOFF_FUNCTION) -j 4 --out $(BUILD)/signoff_ci/lane \
	    > $(BUILD)/signoff_ci/lane.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory lane-ci lane-equiv lane-equiv-negative sim-pair-cut-negative \
	    sim-offset-apply-negative injector-early || status=1; \
	wait $$top || status=1; \
	grep -v "^ *note:" $(BUILD)/signoff_ci/injector.log $(BUILD)/signoff_ci/lane.log; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
