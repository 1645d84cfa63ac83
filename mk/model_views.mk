# ==============================================================================
# model_views.mk    Checks of the top's timing models
# ==============================================================================
# The checks read the merged models of TOP_MODEL_VIEWS and the models of
# each mode in TOP_MODEL_REFERENCE and TOP_MODEL_SHIFT, by default those that
# make top-model-views writes into its own folder from the routed database:
#   make model-shift-check TOP_MODEL_VIEWS=build/injector/views
# Each check has a negative target that feeds it a bad input and passes only
# if the check fails on it.

.PHONY: top-model-views model-merge-negative model-shift-check model-shift-check-negative \
        model-arcs-compare model-arcs-compare-negative

TOP_MODEL_BUILD     := $(BUILD)/model_dev
TOP_MODEL_FLOW      := $(TOP_MODEL_BUILD)/flow
TOP_MODEL_CORNERS   := SS TT FF
TOP_MODEL_VIEWS     ?= $(TOP_MODEL_FLOW)/views
TOP_MODEL_REFERENCE ?= $(TOP_MODEL_FLOW)/model/func
TOP_MODEL_SHIFT     ?= $(TOP_MODEL_FLOW)/model/shift
TOP_MODEL_THREADS   := 1
TOP_MODEL_STA       := sta -no_init -no_splash -threads $(TOP_MODEL_THREADS) -exit

# The checks rebuild the models only where they read the default folder
TOP_MODEL_BUILT     := $(if $(filter $(TOP_MODEL_FLOW)/%,$(TOP_MODEL_VIEWS) $(TOP_MODEL_REFERENCE) $(TOP_MODEL_SHIFT)),\
                         top-model-views)

# ------------------------------------------------------------------------------
# Models of both modes
# ------------------------------------------------------------------------------
# The flow's own model stages, run on the routed database in a folder of
# their own.  They leave the functional and shift models of each corner
# beside the merged one, and the functional model is written exactly as the
# flow wrote its models before they carried the shift arcs.

# The layout is taken as it stands, so the stages before the models are
# marked as done for the sub-make.
top-model-views:
	@mkdir -p $(TOP_MODEL_FLOW)
	ln -sfn $(abspath $(BUILD)/injector/final.odb) $(TOP_MODEL_FLOW)/final.odb
	$(MAKE) --no-print-directory injector-models -o injector-finish INJECTOR_BUILD=$(TOP_MODEL_FLOW)

# The merge must refuse a functional model in place of the shift model, and
# a functional model that already holds arcs of scan_clk
merge_case = $(PYTHON) scripts/merge_liberty.py $(1) $(2) $(TOP_MODEL_BUILD)/merge/$(3).lib --generator test \
             > $(TOP_MODEL_BUILD)/merge/$(3).log 2>&1

model-merge-negative: $(TOP_MODEL_BUILT)
	@mkdir -p $(TOP_MODEL_BUILD)/merge
	@for entry in functional_as_shift:$(TOP_MODEL_REFERENCE):$(TOP_MODEL_REFERENCE):"not of scan_clk" \
	              merged_twice:$(TOP_MODEL_VIEWS):$(TOP_MODEL_SHIFT):"already has an arc of scan_clk"; do \
	  IFS=: read -r name functional shift pattern <<< "$$entry"; \
	  if $(call merge_case,$$functional/injector_TT.lib,$$shift/injector_TT.lib,$$name); then \
	    echo "model-merge-negative: the merge wrote $$name"; exit 1; \
	  fi; \
	  grep -q "$$pattern" $(TOP_MODEL_BUILD)/merge/$$name.log \
	    || { echo "model-merge-negative: $$name failed without '$$pattern'"; exit 1; }; \
	  test ! -e $(TOP_MODEL_BUILD)/merge/$$name.lib \
	    || { echo "model-merge-negative: $$name left a model behind"; exit 1; }; \
	  echo "model-merge-negative: the merge refused $$name, as it must: $$(cat $(TOP_MODEL_BUILD)/merge/$$name.log)"; \
	done

# ------------------------------------------------------------------------------
# Ports in shift mode, on the model alone
# ------------------------------------------------------------------------------
# OpenSTA reads each model first, and a warning or error of its Liberty
# reader fails the check.

# shift_check VIEW REPORTS [EXTRA_SDC]
shift_check = env MODEL_VIEW=$(strip $(1)) MODEL_REPORTS=$(strip $(2)) MODEL_EXTRA_SDC=$(strip $(3)) \
              $(TOP_MODEL_STA) scripts/model_shift_check.tcl > $(strip $(2)).log 2>&1 \
              && { ! grep -E '^(Warning|Error)' $(strip $(2)).log \
                   || { echo "FAIL reader: warnings or errors in $(strip $(2)).log"; false; }; }

model-shift-check: $(TOP_MODEL_BUILT)
	@mkdir -p $(TOP_MODEL_BUILD)/shift_check
	@status=0; \
	for corner in $(TOP_MODEL_CORNERS); do \
	  echo "model-shift-check: $$corner"; \
	  $(call shift_check,$(TOP_MODEL_VIEWS)/injector_$$corner.lib,$(TOP_MODEL_BUILD)/shift_check/$$corner) \
	    || { status=1; tail -n 3 $(TOP_MODEL_BUILD)/shift_check/$$corner.log; }; \
	  grep -E '^(PASS|FAIL|     |model_shift_check:)' $(TOP_MODEL_BUILD)/shift_check/$$corner.log || true; \
	done; \
	exit $$status

# A functional model, scan inputs that arrive 9.9 ns after the clock edge,
# and a merged model with a table whose template is not defined
model-shift-check-negative: $(TOP_MODEL_BUILT)
	@mkdir -p $(TOP_MODEL_BUILD)/shift_check
	@if $(call shift_check,$(TOP_MODEL_REFERENCE)/injector_TT.lib,$(TOP_MODEL_BUILD)/shift_check/functional); then \
	  echo "model-shift-check-negative: the check passed a model without shift arcs"; exit 1; \
	fi; \
	grep -qE '^FAIL setup +scan_in +0/36' $(TOP_MODEL_BUILD)/shift_check/functional.log \
	  || { echo "model-shift-check-negative: no 'FAIL setup scan_in 0/36' in the functional model's log"; exit 1; }; \
	echo "model-shift-check-negative: the check failed on the functional model, as it must"
	@if $(call shift_check,$(TOP_MODEL_VIEWS)/injector_TT.lib,$(TOP_MODEL_BUILD)/shift_check/late_scan_inputs,\
	      tests/cases/model_views/late_scan_inputs.sdc); then \
	  echo "model-shift-check-negative: the check passed scan inputs 9.9 ns late"; exit 1; \
	fi; \
	grep -qE '^FAIL setup +scan_in +36/36 +-' $(TOP_MODEL_BUILD)/shift_check/late_scan_inputs.log \
	  || { echo "model-shift-check-negative: no negative setup slack at scan_in in the log"; exit 1; }; \
	echo "model-shift-check-negative: the check failed on late scan inputs, as it must"
	$(PYTHON) tests/cases/model_views/undefined_template.py $(TOP_MODEL_VIEWS)/injector_TT.lib \
	    $(TOP_MODEL_BUILD)/shift_check/undefined_template_TT.lib
	@if $(call shift_check,$(TOP_MODEL_BUILD)/shift_check/undefined_template_TT.lib,\
	      $(TOP_MODEL_BUILD)/shift_check/undefined_template) > /dev/null; then \
	  echo "model-shift-check-negative: the check passed a model with an undefined template"; exit 1; \
	fi; \
	grep -qE '^Warning.*table template .* not found' $(TOP_MODEL_BUILD)/shift_check/undefined_template.log \
	  || { echo "model-shift-check-negative: no reader warning of the template in the log"; exit 1; }; \
	echo "model-shift-check-negative: the check failed on an undefined template, as it must"

# ------------------------------------------------------------------------------
# Arcs against the models of each mode
# ------------------------------------------------------------------------------
# The merge copies the text of both models, so every arc that the merged
# model shares with either one must agree exactly, which is tighter than
# sign-off's 1% or 0.5 ps for rebuilt views.  Against the functional model
# only the arcs of scan_clk may be new, and against the shift model only
# the others.

TOP_MODEL_SHIFT_ARCS := ^scan_clk <-|<- scan_clk
TOP_MODEL_FUNC_ARCS  := <- (?!scan_clk )

# arcs_compare REFERENCE NEW LOG NEW_ARCS
arcs_compare = $(PYTHON) scripts/compare_liberty.py $(1) $(2) --allow-new '$(4)' \
               --absolute 0 --relative 0 --groups > $(3) 2>&1

model-arcs-compare: $(TOP_MODEL_BUILT)
	@mkdir -p $(TOP_MODEL_BUILD)/compare
	@status=0; \
	for corner in $(TOP_MODEL_CORNERS); do \
	  echo "model-arcs-compare: $$corner, functional arcs"; \
	  $(call arcs_compare,$(TOP_MODEL_REFERENCE)/injector_$$corner.lib,$(TOP_MODEL_VIEWS)/injector_$$corner.lib,\
	      $(TOP_MODEL_BUILD)/compare/$$corner.log,$(TOP_MODEL_SHIFT_ARCS)) || status=1; \
	  grep -E '^(PASS|FAIL)|largest|% +at|only in|shared' $(TOP_MODEL_BUILD)/compare/$$corner.log || true; \
	  echo "model-arcs-compare: $$corner, shift arcs"; \
	  $(call arcs_compare,$(TOP_MODEL_SHIFT)/injector_$$corner.lib,$(TOP_MODEL_VIEWS)/injector_$$corner.lib,\
	      $(TOP_MODEL_BUILD)/compare/shift_$$corner.log,$(TOP_MODEL_FUNC_ARCS)) || status=1; \
	  grep -E '^(PASS|FAIL)|largest|% +at|only in|shared' $(TOP_MODEL_BUILD)/compare/shift_$$corner.log || true; \
	done; \
	exit $$status

# One value of a functional arc scaled by 2%, then by 0.01%, which sign-off's
# tolerance would pass, against the merged model
model-arcs-compare-negative: $(TOP_MODEL_BUILT)
	@mkdir -p $(TOP_MODEL_BUILD)/compare
	@$(call arcs_compare,$(TOP_MODEL_VIEWS)/injector_TT.lib,$(TOP_MODEL_VIEWS)/injector_TT.lib,\
	    $(TOP_MODEL_BUILD)/compare/same.log,$(TOP_MODEL_SHIFT_ARCS)) \
	  || { echo "model-arcs-compare-negative: a model differs from itself"; exit 1; }
	@for factor in 1.02 1.0001; do \
	  $(PYTHON) tests/cases/model_views/scale_value.py $(TOP_MODEL_REFERENCE)/injector_TT.lib \
	      $(TOP_MODEL_BUILD)/compare/scaled_$$factor.lib $$factor || exit 1; \
	  if $(call arcs_compare,$(TOP_MODEL_BUILD)/compare/scaled_$$factor.lib,$(TOP_MODEL_VIEWS)/injector_TT.lib,\
	        $(TOP_MODEL_BUILD)/compare/scaled_$$factor.log,$(TOP_MODEL_SHIFT_ARCS)); then \
	    echo "model-arcs-compare-negative: the comparison passed a value scaled by $$factor"; exit 1; \
	  fi; \
	  grep -qE '^FAIL tolerance 1 tables' $(TOP_MODEL_BUILD)/compare/scaled_$$factor.log \
	    || { echo "model-arcs-compare-negative: no 'FAIL tolerance 1 tables' for $$factor"; exit 1; }; \
	  echo "model-arcs-compare-negative: the comparison failed on a value scaled by $$factor, as it must"; \
	done
