# ==============================================================================
# targets.mk    Own checks of the targets that sign-off leaves out
# ==============================================================================
# Every check reads the routed databases by default.  Each input is a
# variable, so a check can be pointed at another database, as in
#   make check-cells LANE_FINAL_DEF=build/lane/place.def TOP_FINAL_DEF=...
# Each check has a negative target that feeds it a bad input and passes only
# if the check fails on it.

include tools/xcheck.mk

.PHONY: signoff signoff-scripts signoff-scripts-negative \
        check-clocks check-clocks-negative offset-table offset-table-negative \
        offset-table-update offset-table-committed-negative \
        check-cells check-cells-negative \
        flat-timing flat-timing-negative flat-timing-unclocked-negative \
        scan-shift scan-shift-negative \
        xcheck xcheck-negative placed-netlists power-levels power-levels-negative \
        check-reserved-tracks check-reserved-tracks-negative

TARGETS_BUILD   := $(BUILD)/targets
SIGNOFF_THREADS ?= $(THREADS)
TARGETS_THREADS := 2
SIGNOFF_OUT     := $(BUILD)/signoff
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

LANE_FINAL_DEF  ?= $(BUILD)/lane/final.def
TOP_FINAL_DEF   ?= $(BUILD)/injector/final.def
LANE_ABSTRACT   ?= $(INJECTOR_LANE_LEF)
LANE_FINAL_V    ?= $(SIGNOFF_OUT)/lane/layout/final.v
TOP_FINAL_V     ?= $(SIGNOFF_OUT)/injector/layout/final.v
LANE_SPEF_DIR   ?= $(SIGNOFF_OUT)/lane/parasitics
TOP_SPEF_DIR    ?= $(SIGNOFF_OUT)/injector/parasitics
HOLD_PREFIX     ?= hold

# Every command runs on two threads, so that runs repeat exactly
TARGETS_ENV  = env THREADS=$(TARGETS_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) LANE_LEF=$(LANE_ABSTRACT)
OPENROAD    := openroad -no_init -no_splash -threads $(TARGETS_THREADS) -exit
STA         := sta -no_init -no_splash -threads $(TARGETS_THREADS) -exit

# verdict LOG: prints the PASS, FAIL and NOTE lines and the last line of LOG
define TARGETS_VERDICT
verdict() { grep -E '^(PASS|FAIL|NOTE|     )' $$1 || true; tail -n 1 $$1; }
endef

# expect_failure LOG NAME PATTERN: the check must have failed with PATTERN
define TARGETS_EXPECT_FAILURE
expect_failure() { \
  if ! grep -qE "$$3" $$1; then \
    echo "$$2: the check did not fail as expected (no '$$3' in $$1)"; tail -n 5 $$1; return 1; \
  fi; \
  echo "$$2: the check failed on the bad input, as it must"; \
}
endef

# ------------------------------------------------------------------------------
# Sign-off, then the own checks
# ------------------------------------------------------------------------------

# The lane's views are named to the top's build in full: this make chose the
# abstract from placement when it read the makefiles, before the lane was
# routed, and hands that choice on in the environment.  The top's run
# follows the lane's, whose verdict it reads.  A failing step
# does not stop the later ones, so that one run shows every miss.  Each run
# writes its figures to runs/signoff.csv.
LANE_VIEW_VARS := INJECTOR_LANE_VIEWS=$(BUILD)/lane/views INJECTOR_LANE_LEF=$(BUILD)/lane/views/lane.lef \
                  INJECTOR_LANE_LIB=$(BUILD)/lane/views/lane_SS.lib

signoff:
	$(MAKE) --no-print-directory lane-views
	$(MAKE) --no-print-directory injector-views $(LANE_VIEW_VARS)
	@mkdir -p $(TARGETS_BUILD); rm -f $(TARGETS_BUILD)/signoff.failed
	signoff run signoff/lane.toml -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT)/lane || touch $(TARGETS_BUILD)/signoff.failed
	signoff run signoff/injector.toml -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT)/injector || touch $(TARGETS_BUILD)/signoff.failed
	$(MAKE) --no-print-directory signoff-scripts $(LANE_VIEW_VARS) || touch $(TARGETS_BUILD)/signoff.failed
	@test ! -f $(TARGETS_BUILD)/signoff.failed || { echo "signoff: a step failed"; exit 1; }

# The model checks read the top's hand-off models and the models of each
# mode that the flow left beside them.
FINAL_MODELS := TOP_MODEL_VIEWS=$(BUILD)/injector/views TOP_MODEL_REFERENCE=$(BUILD)/injector/model/func \
                TOP_MODEL_SHIFT=$(BUILD)/injector/model/shift

signoff-scripts:
	@status=0; \
	for check in check-cells scan-shift shift-exit xcheck check-clocks offset-table flat-timing \
	             model-shift-check model-arcs-compare sync-stages power-levels check-reserved-tracks; do \
	  $(MAKE) --no-print-directory $$check $(FINAL_MODELS) || { echo "signoff-scripts: $$check failed"; status=1; }; \
	done; \
	exit $$status

signoff-scripts-negative:
	@status=0; \
	for check in check-cells-negative scan-shift-negative shift-exit-negative xcheck-negative \
	             check-clocks-negative offset-table-negative offset-table-committed-negative \
	             flat-timing-negative flat-timing-unclocked-negative \
	             model-shift-check-negative model-arcs-compare-negative model-merge-negative \
	             sync-stages-negative sync-stages-mtbf-negative sync-stages-placement-negative \
	             power-levels-negative check-reserved-tracks-negative sim-pair-cut-negative \
	             sim-offset-apply-negative; do \
	  $(MAKE) --no-print-directory $$check $(FINAL_MODELS) || { echo "signoff-scripts-negative: $$check failed"; status=1; }; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Netlists of the placed databases
# ------------------------------------------------------------------------------
# For a look at the checks before routing: the scan shift and the timing
# checks can then be pointed at these with LANE_FINAL_V and TOP_FINAL_V.

placed-netlists:
	@mkdir -p $(TARGETS_BUILD)/place
	$(TARGETS_ENV) LANE_LEF= EXPORT_DEF=$(BUILD)/lane/place.def EXPORT_NETLIST=$(TARGETS_BUILD)/place/lane.v \
	    $(OPENROAD) scripts/export_netlist.tcl > $(TARGETS_BUILD)/place/export_lane.log 2>&1
	$(TARGETS_ENV) EXPORT_DEF=$(BUILD)/injector/place.def EXPORT_NETLIST=$(TARGETS_BUILD)/place/injector.v \
	    $(OPENROAD) scripts/export_netlist.tcl > $(TARGETS_BUILD)/place/export_injector.log 2>&1

# ------------------------------------------------------------------------------
# Threshold mix and hold buffers
# ------------------------------------------------------------------------------

CELLS_BUILD := $(TARGETS_BUILD)/cells

check-cells:
	@mkdir -p $(CELLS_BUILD)
	@$(TARGETS_VERDICT); \
	$(TARGETS_ENV) HOLD_PREFIX=$(HOLD_PREFIX) CELLS_LANE_DEF=$(LANE_FINAL_DEF) CELLS_TOP_DEF=$(TOP_FINAL_DEF) \
	    $(OPENROAD) scripts/check_cells.tcl > $(CELLS_BUILD)/check_cells.log 2>&1 || { verdict $(CELLS_BUILD)/check_cells.log; exit 1; }; \
	verdict $(CELLS_BUILD)/check_cells.log

# Every lane cell moved to SLVT and its logic named as hold buffers, then a
# lane without its spare groups
check-cells-negative:
	@mkdir -p $(CELLS_BUILD)
	$(PYTHON) tests/cases/check_cells/bad_cells.py $(LANE_FINAL_DEF) $(CELLS_BUILD)/bad_lane.def \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(HOLD_PREFIX)
	@$(TARGETS_EXPECT_FAILURE); \
	if $(TARGETS_ENV) HOLD_PREFIX=$(HOLD_PREFIX) CELLS_LANE_DEF=$(CELLS_BUILD)/bad_lane.def CELLS_TOP_DEF=$(TOP_FINAL_DEF) \
	    $(OPENROAD) scripts/check_cells.tcl > $(CELLS_BUILD)/negative.log 2>&1; then \
	  echo "check-cells-negative: the check passed a lane of SLVT cells"; exit 1; \
	fi; \
	expect_failure $(CELLS_BUILD)/negative.log check-cells-negative "^FAIL slvt_lane" && \
	expect_failure $(CELLS_BUILD)/negative.log check-cells-negative "^FAIL hold_buffers_lane"
	$(TARGETS_ENV) CASE_DEF=$(LANE_FINAL_DEF) CASE_OUT=$(CELLS_BUILD)/no_spares_lane.def \
	    $(OPENROAD) tests/cases/spares/no_spares.tcl > $(CELLS_BUILD)/no_spares_case.log 2>&1
	@$(TARGETS_EXPECT_FAILURE); \
	if $(TARGETS_ENV) HOLD_PREFIX=$(HOLD_PREFIX) CELLS_LANE_DEF=$(CELLS_BUILD)/no_spares_lane.def CELLS_TOP_DEF=$(TOP_FINAL_DEF) \
	    $(OPENROAD) scripts/check_cells.tcl > $(CELLS_BUILD)/negative_spares.log 2>&1; then \
	  echo "check-cells-negative: the check passed a lane without spares"; exit 1; \
	fi; \
	expect_failure $(CELLS_BUILD)/negative_spares.log check-cells-negative "^FAIL spare_share_lane" && \
	expect_failure $(CELLS_BUILD)/negative_spares.log check-cells-negative "^FAIL spare_reach_lane"

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------
# The cell models are made from the kit's Liberty, whose functions are the
# same at every corner.  Clock gates have no function there and are modelled
# by the script.

SCAN_BUILD := $(TARGETS_BUILD)/scan
SCAN_LIBS  := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
                $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))))
SCAN_SIM   := verilator --binary --timing -j $(TARGETS_THREADS) -Wno-fatal -Wno-lint -Wno-style \
              --timescale 1ns/1ps --x-initial unique --x-assign unique \
              --top-module scan_shift_tb -o scan_shift
SCAN_RUN    = $(PYTHON) scripts/scan_shift.py --cells $(SCAN_BUILD)/cells.v --models tb/models/fakeram7_256x256.sv

$(SCAN_BUILD)/cells.v: $(SCAN_LIBS)
	@mkdir -p $(SCAN_BUILD)
	@test $(words $(SCAN_LIBS)) -eq 15 || { echo "scan-shift: $(words $(SCAN_LIBS)) of 15 Liberty files found"; exit 1; }
	yosys -q -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
	    > $(SCAN_BUILD)/cells.log 2>&1

scan-shift: $(SCAN_BUILD)/cells.v
	@mkdir -p $(SCAN_BUILD)/good
	@$(TARGETS_VERDICT); \
	$(SCAN_RUN) --top $(TOP_FINAL_V) --lane $(LANE_FINAL_V) --out $(SCAN_BUILD)/good \
	    --build "$(SCAN_SIM) -Mdir $(SCAN_BUILD)/good/obj" > $(SCAN_BUILD)/scan_shift.log 2>&1 || { verdict $(SCAN_BUILD)/scan_shift.log; exit 1; }; \
	verdict $(SCAN_BUILD)/scan_shift.log

# One scan link of a lane netlist copy tied low, checked against the chains
# of the good netlist, so every lane's copy of that chain must miss
scan-shift-negative: $(SCAN_BUILD)/cells.v
	@mkdir -p $(SCAN_BUILD)/broken
	$(SCAN_RUN) --top $(TOP_FINAL_V) --lane $(LANE_FINAL_V) --out $(SCAN_BUILD)/broken --build none --trace-only
	$(PYTHON) tests/cases/scan_shift/break_link.py $(LANE_FINAL_V) $(SCAN_BUILD)/broken/lane.v
	@$(TARGETS_EXPECT_FAILURE); \
	if $(SCAN_RUN) --top $(TOP_FINAL_V) --lane $(SCAN_BUILD)/broken/lane.v --out $(SCAN_BUILD)/broken \
	    --table $(SCAN_BUILD)/broken/chains.txt --build "$(SCAN_SIM) -Mdir $(SCAN_BUILD)/broken/obj" \
	    > $(SCAN_BUILD)/negative.log 2>&1; then \
	  echo "scan-shift-negative: the check passed a broken chain"; exit 1; \
	fi; \
	expect_failure $(SCAN_BUILD)/negative.log scan-shift-negative "^scan_shift: 8 chains failed"

# ------------------------------------------------------------------------------
# Control outputs after reset, four states
# ------------------------------------------------------------------------------

XCHECK_BUILD := $(TARGETS_BUILD)/xcheck
XCHECK_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/injector.json"))["files"]))') \
                tb/models/fakeram7_256x256.sv tb/models/ICGx1_ASAP7_75t_R.sv tests/xcheck/xcheck_tb.sv

xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@printf '%s\n' $(XCHECK_FILES) > $(XCHECK_BUILD)/files.f
	@$(XCHECK_SIM) $(XCHECK_BUILD)/files.f > $(XCHECK_BUILD)/xcheck.log 2>&1 || { grep XCHECK $(XCHECK_BUILD)/xcheck.log | head -n 20; exit 1; }
	@grep -q '^XCHECK PASS' $(XCHECK_BUILD)/xcheck.log || { tail -n 5 $(XCHECK_BUILD)/xcheck.log; exit 1; }
	@grep '^XCHECK' $(XCHECK_BUILD)/xcheck.log

# The running disparity of the lane encoder loses its reset in a copy of
# its file, so every PHY word is unknown after reset
xcheck-negative:
	@mkdir -p $(XCHECK_BUILD)/negative
	sed 's/disparity <= 1.b0;//' rtl/lane_encoder.sv > $(XCHECK_BUILD)/negative/lane_encoder.sv
	@! cmp -s rtl/lane_encoder.sv $(XCHECK_BUILD)/negative/lane_encoder.sv || { echo "xcheck-negative: the edit matched nothing"; exit 1; }
	@printf '%s\n' $(XCHECK_FILES) | sed 's#^rtl/lane_encoder.sv$$#$(XCHECK_BUILD)/negative/lane_encoder.sv#' > $(XCHECK_BUILD)/negative/files.f
	@$(TARGETS_EXPECT_FAILURE); \
	if $(XCHECK_SIM) $(XCHECK_BUILD)/negative/files.f > $(XCHECK_BUILD)/negative.log 2>&1; then \
	  echo "xcheck-negative: the check passed an encoder without reset"; exit 1; \
	fi; \
	expect_failure $(XCHECK_BUILD)/negative.log xcheck-negative "XCHECK phy[0-7]_data unknown"

# ------------------------------------------------------------------------------
# Flat timing sessions
# ------------------------------------------------------------------------------
# Each session links the top netlist with the lane netlist under all eight
# lane instances and reads each level's parasitics of its corner.  A placed
# database has none: give LANE_SPEF_DIR=none TOP_SPEF_DIR=none.

TIMING_CORNERS := SS FF
TIMING_MODES   := func shift

# flat_env CORNER MODE [TOP_NETLIST [LANE_NETLIST]]
flat_env = $(TARGETS_ENV) TARGET_CORNER=$(1) TIMING_MODE=$(2) \
           TOP_NETLIST=$(or $(3),$(TOP_FINAL_V)) LANE_NETLIST=$(or $(4),$(LANE_FINAL_V)) \
           TOP_SPEF=$(if $(filter none,$(TOP_SPEF_DIR)),none,$(TOP_SPEF_DIR)/$(1).spef) \
           LANE_SPEF=$(if $(filter none,$(LANE_SPEF_DIR)),none,$(LANE_SPEF_DIR)/$(1).spef)

# ------------------------------------------------------------------------------
# Insertion delay, skew and clock slew
# ------------------------------------------------------------------------------

CLOCKS_BUILD := $(TARGETS_BUILD)/clocks

check-clocks:
	@mkdir -p $(CLOCKS_BUILD)
	@$(TARGETS_VERDICT); status=0; \
	$(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(TIMING_MODES),\
	echo "check-clocks: $(corner) $(mode)"; \
	$(call flat_env,$(corner),$(mode)) $(STA) scripts/check_clocks.tcl \
	    > $(CLOCKS_BUILD)/$(corner)_$(mode).log 2>&1 || status=1; \
	verdict $(CLOCKS_BUILD)/$(corner)_$(mode).log;)) \
	exit $$status

# One lane register's clock delayed by a chain of delay cells, and a
# clock-path slew limit of 1 ps; then one top register's clock delayed by
# four delay cells; then one lane's tx_clk pin delayed in shift mode
check-clocks-negative:
	@mkdir -p $(CLOCKS_BUILD)/negative
	$(PYTHON) tests/cases/delay_pin.py $(LANE_FINAL_V) $(CLOCKS_BUILD)/negative/lane.v '^\\u_in\.' CLK 400
	@$(TARGETS_EXPECT_FAILURE); \
	if $(call flat_env,SS,func,,$(CLOCKS_BUILD)/negative/lane.v) CLOCKS_EXTRA_SDC=tests/cases/check_clocks/slew_limit.sdc \
	    $(STA) scripts/check_clocks.tcl \
	    > $(CLOCKS_BUILD)/negative.log 2>&1; then \
	  echo "check-clocks-negative: the check passed a late register clock"; exit 1; \
	fi; \
	expect_failure $(CLOCKS_BUILD)/negative.log check-clocks-negative "^FAIL core_clk_skew .*u_lane[0-7]/u_in\." && \
	expect_failure $(CLOCKS_BUILD)/negative.log check-clocks-negative "^FAIL core_clk_skew_aim " && \
	expect_failure $(CLOCKS_BUILD)/negative.log check-clocks-negative "^FAIL clock_slew "
	$(PYTHON) tests/cases/delay_pin.py $(TOP_FINAL_V) $(CLOCKS_BUILD)/negative/injector_late.v '^\\u_core_cfg\.' CLK 4
	@$(TARGETS_EXPECT_FAILURE); \
	if $(call flat_env,SS,func,$(CLOCKS_BUILD)/negative/injector_late.v) $(STA) scripts/check_clocks.tcl \
	    > $(CLOCKS_BUILD)/negative_late.log 2>&1; then \
	  echo "check-clocks-negative: the check passed a late top register clock"; exit 1; \
	fi; \
	expect_failure $(CLOCKS_BUILD)/negative_late.log check-clocks-negative "^FAIL core_clk_insertion_aim "
	$(PYTHON) tests/cases/delay_pin.py $(TOP_FINAL_V) $(CLOCKS_BUILD)/negative/injector.v '^u_lane3$$' tx_clk 8
	@$(TARGETS_EXPECT_FAILURE); \
	if $(call flat_env,FF,shift,$(CLOCKS_BUILD)/negative/injector.v) $(STA) scripts/check_clocks.tcl \
	    > $(CLOCKS_BUILD)/negative_shift.log 2>&1; then \
	  echo "check-clocks-negative: the check passed a late tx_clk pin in shift mode"; exit 1; \
	fi; \
	expect_failure $(CLOCKS_BUILD)/negative_shift.log check-clocks-negative "^FAIL shift_lag_lane3 "

# ------------------------------------------------------------------------------
# Offset table of the scheduled groups
# ------------------------------------------------------------------------------

OFFSET_BUILD := $(TARGETS_BUILD)/offsets
OFFSET_DOC   ?= doc/offsets.rst

# offsets DIR DOC [TOP_NETLIST]: measures both corners, then writes the table
define OFFSET_RUN
offsets() { \
  for corner in $(TIMING_CORNERS); do \
    $(call flat_env,$$corner,func,$${3:-$(TOP_FINAL_V)}) OFFSET_OUT=$$1/$$corner.tsv $(STA) scripts/offset_table.tcl \
        > $$1/$$corner.log 2>&1 || { tail -n 3 $$1/$$corner.log; return 1; }; \
  done; \
  $(PYTHON) scripts/offset_table.py $$1/SS.tsv $$1/FF.tsv $$2 $${3:-$(TOP_FINAL_V)} $(LANE_FINAL_V) \
      $(foreach corner,$(TIMING_CORNERS),$(if $(filter none,$(TOP_SPEF_DIR)),,$(TOP_SPEF_DIR)/$(corner).spef $(LANE_SPEF_DIR)/$(corner).spef)); \
}
endef

# compare_table NEW COMMITTED: the committed table must equal the one just
# written from the routed database
define OFFSET_COMPARE
compare_table() { \
  if cmp -s $$1 $$2; then \
    echo "PASS offset_table_committed $$2 equals the table regenerated from the routed database"; \
  else \
    echo "FAIL offset_table_committed $$2 differs from $$1 (make offset-table-update writes it)"; \
    diff $$2 $$1 | head -n 20; return 1; \
  fi; \
}
endef

offset-table:
	@mkdir -p $(OFFSET_BUILD)
	@$(OFFSET_COMPARE); $(OFFSET_RUN); status=0; \
	offsets $(OFFSET_BUILD) $(OFFSET_BUILD)/offsets.rst || status=1; \
	compare_table $(OFFSET_BUILD)/offsets.rst $(OFFSET_DOC) || status=1; \
	exit $$status

offset-table-update:
	@mkdir -p $(OFFSET_BUILD)
	@$(OFFSET_RUN); offsets $(OFFSET_BUILD) $(OFFSET_BUILD)/offsets.rst; cp $(OFFSET_BUILD)/offsets.rst $(OFFSET_DOC)

# A committed table with one figure changed
offset-table-committed-negative:
	@mkdir -p $(OFFSET_BUILD)/negative
	sed '0,/ ps /s// ps (changed) /' $(OFFSET_DOC) > $(OFFSET_BUILD)/negative/committed.rst
	@$(TARGETS_EXPECT_FAILURE); $(OFFSET_COMPARE); \
	if compare_table $(OFFSET_DOC) $(OFFSET_BUILD)/negative/committed.rst > $(OFFSET_BUILD)/negative_committed.log 2>&1; then \
	  echo "offset-table-committed-negative: the comparison passed a changed table"; exit 1; \
	fi; \
	expect_failure $(OFFSET_BUILD)/negative_committed.log offset-table-committed-negative "^FAIL offset_table_committed"

# One memory's clock pin delayed by a chain of delay cells
offset-table-negative:
	@mkdir -p $(OFFSET_BUILD)/negative
	$(PYTHON) tests/cases/delay_pin.py $(TOP_FINAL_V) $(OFFSET_BUILD)/negative/injector.v 'u_sram' clk 12
	@$(TARGETS_EXPECT_FAILURE); $(OFFSET_RUN); \
	if offsets $(OFFSET_BUILD)/negative $(OFFSET_BUILD)/negative/offsets.rst $(OFFSET_BUILD)/negative/injector.v \
	    > $(OFFSET_BUILD)/negative.log 2>&1; then \
	  echo "offset-table-negative: the check passed a late memory clock"; exit 1; \
	fi; \
	expect_failure $(OFFSET_BUILD)/negative.log offset-table-negative "mem_sram .*u_bank0/u_sram/clk at SS"

# ------------------------------------------------------------------------------
# Setup and hold across both levels
# ------------------------------------------------------------------------------

FLAT_BUILD := $(TARGETS_BUILD)/flat

flat-timing:
	@$(TARGETS_VERDICT); status=0; \
	$(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(TIMING_MODES),\
	mkdir -p $(FLAT_BUILD)/$(corner)_$(mode); \
	echo "flat-timing: $(corner) $(mode)"; \
	$(call flat_env,$(corner),$(mode)) TIMING_REPORTS=$(FLAT_BUILD)/$(corner)_$(mode) $(STA) scripts/flat_timing.tcl \
	    > $(FLAT_BUILD)/$(corner)_$(mode).log 2>&1 || status=1; \
	verdict $(FLAT_BUILD)/$(corner)_$(mode).log;)) \
	exit $$status

# A chain of delay cells in front of a lane register's data input
flat-timing-negative:
	@mkdir -p $(FLAT_BUILD)/negative
	$(PYTHON) tests/cases/delay_pin.py $(LANE_FINAL_V) $(FLAT_BUILD)/negative/lane.v '^\\u_in\.' D 200
	@$(TARGETS_EXPECT_FAILURE); \
	if $(call flat_env,SS,func,,$(FLAT_BUILD)/negative/lane.v) TIMING_REPORTS=$(FLAT_BUILD)/negative \
	    $(STA) scripts/flat_timing.tcl > $(FLAT_BUILD)/negative.log 2>&1; then \
	  echo "flat-timing-negative: the check passed a 200-cell path"; exit 1; \
	fi; \
	expect_failure $(FLAT_BUILD)/negative.log flat-timing-negative "^FAIL setup +core_clk" && \
	expect_failure $(FLAT_BUILD)/negative/setup_core_clk.rpt flat-timing-negative "delay_pin_0"

# Three registers of each level off their clock (pin left open, tied low,
# gated by a constant), and a spare flop added at each level.  The top's
# three are taken from u_lane_bus, whose names begin like those of the lane
# instances.
UNCLOCKED_CHECK = $(FLAT_BUILD)/unclocked.log

flat-timing-unclocked-negative:
	@mkdir -p $(FLAT_BUILD)/unclocked
	$(PYTHON) tests/cases/flat_timing/unclock_registers.py $(TOP_FINAL_V) $(FLAT_BUILD)/unclocked/injector.v '^\\u_lane_bus\.'
	$(PYTHON) tests/cases/flat_timing/unclock_registers.py $(LANE_FINAL_V) $(FLAT_BUILD)/unclocked/lane.v '^\\u_in\.'
	@$(TARGETS_EXPECT_FAILURE); \
	if $(call flat_env,SS,func,$(FLAT_BUILD)/unclocked/injector.v,$(FLAT_BUILD)/unclocked/lane.v) \
	    TIMING_REPORTS=$(FLAT_BUILD)/unclocked $(STA) scripts/flat_timing.tcl > $(UNCLOCKED_CHECK) 2>&1; then \
	  echo "flat-timing-unclocked-negative: the check passed registers without a clock"; exit 1; \
	fi; \
	expect_failure $(UNCLOCKED_CHECK) flat-timing-unclocked-negative "^FAIL clocked +top +[0-9]+/[0-9]+ +3$$" && \
	expect_failure $(UNCLOCKED_CHECK) flat-timing-unclocked-negative "^FAIL clocked +lane +[0-9]+/[0-9]+ +24$$" && \
	expect_failure $(UNCLOCKED_CHECK) flat-timing-unclocked-negative "^     unclocked u_lane_bus\." && \
	expect_failure $(UNCLOCKED_CHECK) flat-timing-unclocked-negative "^     unclocked u_lane[0-7]/u_in\." && \
	expect_failure $(UNCLOCKED_CHECK) flat-timing-unclocked-negative "^     rule +spare_cells +[1-9][0-9]* top and [1-9][0-9]* lane "

# ------------------------------------------------------------------------------
# Power of both levels
# ------------------------------------------------------------------------------
# Sign-off counts each lane in the top's power with the lane's own run, and
# only where that run passed on the GDS that the top read: a top run made
# beside any other lane run counts the lanes at 0 mW.  This check reads both
# runs' reports and holds the top's figure to eight lanes of the lane's own.

POWER_BUILD := $(TARGETS_BUILD)/power
POWER_ARGS   = $(SIGNOFF_OUT)/lane/report.json $(SIGNOFF_OUT)/injector/power/instances.tsv signoff/injector.limits.toml

power-levels:
	@mkdir -p $(POWER_BUILD)
	$(PYTHON) scripts/power_levels.py $(SIGNOFF_OUT)/injector/report.json $(POWER_ARGS) | tee $(POWER_BUILD)/power_levels.log

# A top report whose levels check failed and whose macro power lacks the lanes
power-levels-negative:
	@mkdir -p $(POWER_BUILD)
	$(PYTHON) tests/cases/power_levels/drop_lanes.py $(SIGNOFF_OUT)/injector/report.json \
	    $(SIGNOFF_OUT)/lane/report.json $(POWER_BUILD)/no_lanes.json
	@$(TARGETS_EXPECT_FAILURE); \
	if $(PYTHON) scripts/power_levels.py $(POWER_BUILD)/no_lanes.json $(POWER_ARGS) > $(POWER_BUILD)/negative.log 2>&1; then \
	  echo "power-levels-negative: the check passed a top without its lanes' power"; exit 1; \
	fi; \
	expect_failure $(POWER_BUILD)/negative.log power-levels-negative "the lanes count 0.00 mW"

# ------------------------------------------------------------------------------
# Reserved M7 tracks in the routed layout and the abstract
# ------------------------------------------------------------------------------
# The top's GDS holds the lanes' layouts, each of which must be there.  The
# memories have no layout, so their metal is read from the kit's abstract.

TRACKS_BUILD  := $(TARGETS_BUILD)/tracks
TOP_FINAL_GDS ?= $(BUILD)/injector/final.gds
TOP_ABSTRACT  ?= $(BUILD)/injector/views/injector.lef
TRACKS_KIT    := flow/injector/targets.tcl $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/KLayout/asap7.lyt
TRACKS_PYTHON := $(or $(PYTHON_EXE),$(PYTHON))
TRACKS_CHECK   = $(TRACKS_PYTHON) scripts/check_reserved_tracks.py \
                 --targets flow/injector/targets.tcl --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --block lane --block-lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef

check-reserved-tracks:
	@mkdir -p $(TRACKS_BUILD)
	@$(TARGETS_VERDICT); \
	$(TRACKS_CHECK) --gds $(TOP_FINAL_GDS) --abstract $(TOP_ABSTRACT) \
	    > $(TRACKS_BUILD)/check_reserved_tracks.log 2>&1 || { verdict $(TRACKS_BUILD)/check_reserved_tracks.log; exit 1; }; \
	verdict $(TRACKS_BUILD)/check_reserved_tracks.log

# The abstract with M7 blocked over the whole die, as the writer's
# occupied-layer mode leaves it, then the abstract without any M7 shape,
# then the layout with a 2 um wire on the reserved track nearest the centre
check-reserved-tracks-negative:
	@mkdir -p $(TRACKS_BUILD)
	$(PYTHON) tests/cases/reserved_tracks/bad_abstract.py whole_die flow/injector/targets.tcl \
	    $(TOP_ABSTRACT) $(TRACKS_BUILD)/whole_die.lef
	$(PYTHON) tests/cases/reserved_tracks/bad_abstract.py bare flow/injector/targets.tcl \
	    $(TOP_ABSTRACT) $(TRACKS_BUILD)/bare.lef
	$(TRACKS_PYTHON) tests/cases/reserved_tracks/shape_on_track.py $(TRACKS_KIT) \
	    $(TOP_FINAL_GDS) $(TRACKS_BUILD)/shape_on_track.gds
	@$(TARGETS_EXPECT_FAILURE); \
	if $(TRACKS_CHECK) --gds $(TOP_FINAL_GDS) --abstract $(TRACKS_BUILD)/whole_die.lef \
	    > $(TRACKS_BUILD)/negative_whole_die.log 2>&1; then \
	  echo "check-reserved-tracks-negative: the check passed an abstract that blocks all of M7"; exit 1; \
	fi; \
	expect_failure $(TRACKS_BUILD)/negative_whole_die.log check-reserved-tracks-negative \
	    "^FAIL abstract_tracks +2050 M7 tracks .* 2050 faults: M7 on 0\.016, " && \
	expect_failure $(TRACKS_BUILD)/negative_whole_die.log check-reserved-tracks-negative "^PASS layout_tracks "
	@$(TARGETS_EXPECT_FAILURE); \
	if $(TRACKS_CHECK) --gds $(TOP_FINAL_GDS) --abstract $(TRACKS_BUILD)/bare.lef \
	    > $(TRACKS_BUILD)/negative_bare.log 2>&1; then \
	  echo "check-reserved-tracks-negative: the check passed an abstract without M7"; exit 1; \
	fi; \
	expect_failure $(TRACKS_BUILD)/negative_bare.log check-reserved-tracks-negative \
	    "^FAIL abstract_cover .* open in the abstract" && \
	expect_failure $(TRACKS_BUILD)/negative_bare.log check-reserved-tracks-negative "^PASS abstract_tracks "
	@$(TARGETS_EXPECT_FAILURE); \
	if $(TRACKS_CHECK) --gds $(TRACKS_BUILD)/shape_on_track.gds --abstract $(TOP_ABSTRACT) \
	    > $(TRACKS_BUILD)/negative_shape.log 2>&1; then \
	  echo "check-reserved-tracks-negative: the check passed a wire on a reserved track"; exit 1; \
	fi; \
	expect_failure $(TRACKS_BUILD)/negative_shape.log check-reserved-tracks-negative \
	    "^FAIL layout_tracks .* 1 faults: M7 on [0-9.]+, [0-9.]+ to [0-9.]+ um along$$"
