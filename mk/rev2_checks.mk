# ==============================================================================
# rev2_checks.mk    Floorplan and cell checks of revision 2
# ==============================================================================
# Both checks read the routed DEF of revision 2 with the list of the spare
# cells that the change has put to use.  Either can be pointed at another
# pair, as in
#   make check-floorplan-rev2 REV2_FINAL_DEF=... REV2_SPARES_USED=...

.PHONY: check-floorplan-rev2 check-floorplan-rev2-negative check-cells-rev2 check-cells-rev2-negative

REV2_FINAL_DEF   ?= $(BUILD)/rev2/final.def
REV2_SPARES_USED ?= $(BUILD)/rev2/spares_used.tsv
REV2_CHECKS      := $(BUILD)/rev2/checks
REV2_NEGATIVE    := $(REV2_CHECKS)/negative

REV2_LANE_VIEWS  = INJECTOR_LANE_LEF=$(INJECTOR_LANE_LEF) INJECTOR_LANE_LIB=$(INJECTOR_LANE_LIB)

# ------------------------------------------------------------------------------
# Floorplan, scan and spare cells
# ------------------------------------------------------------------------------

REV2_FLOORPLAN_CHECK = env CHECK_VIEWS=flow/injector/views.tcl CHECK_TARGETS=flow/injector/targets.tcl \
                       CHECK_SDC=constraints/injector_func.sdc $(REV2_LANE_VIEWS) THREADS=$(TARGETS_THREADS) \
                       QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-rev2:
	@mkdir -p $(REV2_CHECKS)
	@$(TARGETS_VERDICT); \
	CHECK_DEF=$(REV2_FINAL_DEF) CHECK_SPARES_USED=$(REV2_SPARES_USED) $(REV2_FLOORPLAN_CHECK) \
	    > $(REV2_CHECKS)/check_floorplan.log 2>&1 || { verdict $(REV2_CHECKS)/check_floorplan.log; exit 1; }; \
	verdict $(REV2_CHECKS)/check_floorplan.log

# The changed top without its spare groups, then the list of spares in use
# without its first cell, which the check must then find connected
check-floorplan-rev2-negative:
	@mkdir -p $(REV2_NEGATIVE)
	env CASE_VIEWS=flow/injector/views.tcl $(REV2_LANE_VIEWS) THREADS=$(TARGETS_THREADS) \
	    CASE_DEF=$(REV2_FINAL_DEF) CASE_OUT=$(REV2_NEGATIVE)/no_spares.def \
	    $(OPENROAD) tests/cases/spares/no_spares.tcl > $(REV2_NEGATIVE)/no_spares_case.log 2>&1
	@$(TARGETS_EXPECT_FAILURE); \
	if CHECK_DEF=$(REV2_NEGATIVE)/no_spares.def CHECK_SPARES_USED=$(REV2_SPARES_USED) $(REV2_FLOORPLAN_CHECK) \
	    > $(REV2_NEGATIVE)/check_floorplan_no_spares.log 2>&1; then \
	  echo "check-floorplan-rev2-negative: the check passed a top without spares"; exit 1; \
	fi; \
	expect_failure $(REV2_NEGATIVE)/check_floorplan_no_spares.log check-floorplan-rev2-negative \
	    "^FAIL spare_groups .*loop holds 0 groups" && \
	expect_failure $(REV2_NEGATIVE)/check_floorplan_no_spares.log check-floorplan-rev2-negative \
	    "^FAIL spares_used .*spare_[a-z0-9_]+ does not exist"
	sed 2d $(REV2_SPARES_USED) > $(REV2_NEGATIVE)/spares_used_short.tsv
	@$(TARGETS_EXPECT_FAILURE); \
	dropped=$$(sed -n 2p $(REV2_SPARES_USED) | cut -f1); \
	test -n "$$dropped" || { echo "check-floorplan-rev2-negative: $(REV2_SPARES_USED) lists no cell"; exit 1; }; \
	if CHECK_DEF=$(REV2_FINAL_DEF) CHECK_SPARES_USED=$(REV2_NEGATIVE)/spares_used_short.tsv $(REV2_FLOORPLAN_CHECK) \
	    > $(REV2_NEGATIVE)/check_floorplan_short_list.log 2>&1; then \
	  echo "check-floorplan-rev2-negative: the check passed $$dropped in use but not listed"; exit 1; \
	fi; \
	expect_failure $(REV2_NEGATIVE)/check_floorplan_short_list.log check-floorplan-rev2-negative \
	    "^FAIL spare_cells .*$$dropped/"

# ------------------------------------------------------------------------------
# Threshold mix, hold buffers and spare cells
# ------------------------------------------------------------------------------

REV2_CELLS_CHECK = $(TARGETS_ENV) HOLD_PREFIX=$(HOLD_PREFIX) CELLS_LANE_DEF=$(LANE_FINAL_DEF) \
                   CELLS_TOP_DEF=$(REV2_FINAL_DEF) $(OPENROAD) scripts/check_cells.tcl

check-cells-rev2:
	@mkdir -p $(REV2_CHECKS)
	@$(TARGETS_VERDICT); \
	CELLS_TOP_SPARES_USED=$(REV2_SPARES_USED) $(REV2_CELLS_CHECK) \
	    > $(REV2_CHECKS)/check_cells.log 2>&1 || { verdict $(REV2_CHECKS)/check_cells.log; exit 1; }; \
	verdict $(REV2_CHECKS)/check_cells.log

# The list of spares in use with its first cell renamed to one that does not
# exist, then with the last field of that line cut off
check-cells-rev2-negative:
	@mkdir -p $(REV2_NEGATIVE)
	awk 'BEGIN { FS = OFS = "\t" } NR == 2 { $$1 = $$1 "_absent" } { print }' $(REV2_SPARES_USED) \
	    > $(REV2_NEGATIVE)/spares_used_absent.tsv
	sed '2s/\t[^\t]*$$//' $(REV2_SPARES_USED) > $(REV2_NEGATIVE)/spares_used_field_short.tsv
	@$(TARGETS_EXPECT_FAILURE); \
	if CELLS_TOP_SPARES_USED=$(REV2_NEGATIVE)/spares_used_absent.tsv $(REV2_CELLS_CHECK) \
	    > $(REV2_NEGATIVE)/check_cells_absent.log 2>&1; then \
	  echo "check-cells-rev2-negative: the check passed a listed cell that does not exist"; exit 1; \
	fi; \
	expect_failure $(REV2_NEGATIVE)/check_cells_absent.log check-cells-rev2-negative \
	    "^FAIL spares_used_top .*_absent does not exist"
	@$(TARGETS_EXPECT_FAILURE); \
	if CELLS_TOP_SPARES_USED=$(REV2_NEGATIVE)/spares_used_field_short.tsv $(REV2_CELLS_CHECK) \
	    > $(REV2_NEGATIVE)/check_cells_field_short.log 2>&1; then \
	  echo "check-cells-rev2-negative: the check passed a line of five fields"; exit 1; \
	fi; \
	expect_failure $(REV2_NEGATIVE)/check_cells_field_short.log check-cells-rev2-negative \
	    "^FAIL spares_used_top .*line 2 of .* holds 5 fields, not 6"
