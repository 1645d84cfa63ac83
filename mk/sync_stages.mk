# ==============================================================================
# sync_stages.mk    Placement and timing of the synchronizer stages
# ==============================================================================
# Inputs are the variables of targets.mk, which is read after this file, so
# they are expanded in recipes only.

.PHONY: sync-stages sync-stages-negative

SYNC_BUILD = $(TARGETS_BUILD)/sync

# sync_run DIR TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF: places from the
# DEFs, then the flat session at SS in func
define SYNC_RUN
sync_run() { \
  mkdir -p $$1; \
  $(TARGETS_ENV) SYNC_LANE_DEF=$(LANE_FINAL_DEF) SYNC_TOP_DEF=$(TOP_FINAL_DEF) SYNC_PLACES=$$1/places.tsv \
      $(OPENROAD) scripts/sync_places.tcl > $$1/places.log 2>&1 || { tail -n 5 $$1/places.log; return 1; }; \
  $(TARGETS_ENV) TARGET_CORNER=SS TIMING_MODE=func TOP_NETLIST=$$2 LANE_NETLIST=$$3 TOP_SPEF=$$4 LANE_SPEF=$$5 \
      SYNC_PLACES=$$1/places.tsv SYNC_TABLE=$$1/sync_stages.tsv \
      $(STA) scripts/sync_stages.tcl > $$1/sync_stages.log 2>&1; \
}
endef

sync-stages:
	@$(SYNC_RUN); $(TARGETS_VERDICT); status=0; \
	sync_run $(SYNC_BUILD) $(TOP_FINAL_V) $(LANE_FINAL_V) \
	    $(if $(filter none,$(TOP_SPEF_DIR)),none,$(TOP_SPEF_DIR)/SS.spef) \
	    $(if $(filter none,$(LANE_SPEF_DIR)),none,$(LANE_SPEF_DIR)/SS.spef) || status=1; \
	verdict $(SYNC_BUILD)/sync_stages.log; \
	exit $$status

# The top's parasitics left out, and every second stage of the lane renamed
# in a copy of its netlist, so the top's wires have no delay to read and the
# lane holds first stages without a partner and no synchronizer
sync-stages-negative:
	@mkdir -p $(SYNC_BUILD)/negative
	$(PYTHON) tests/cases/sync_stages/rename_stages.py $(LANE_FINAL_V) $(SYNC_BUILD)/negative/lane.v 2
	@$(SYNC_RUN); $(TARGETS_EXPECT_FAILURE); \
	if sync_run $(SYNC_BUILD)/negative $(TOP_FINAL_V) $(SYNC_BUILD)/negative/lane.v none $(LANE_SPEF_DIR)/SS.spef; then \
	  echo "sync-stages-negative: the check passed renamed stages and missing parasitics"; exit 1; \
	fi; \
	log=$(SYNC_BUILD)/negative/sync_stages.log; \
	expect_failure $$log sync-stages-negative "^FAIL unpaired lane u_lane[0-7]/.*stage1_q.*: no stage2$$" && \
	expect_failure $$log sync-stages-negative "^FAIL no synchronizer found in the lane$$" && \
	expect_failure $$log sync-stages-negative "^FAIL top .*stage1_q.*: no parasitics on net " && \
	expect_failure $$log sync-stages-negative "^FAIL parasitics lanes_only"
