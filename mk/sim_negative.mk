# ==============================================================================
# sim_negative.mk    Bench runs on bad write buses
# ==============================================================================
# Each case of tests/cases/pair_cut is a copy of the RTL with a bad write
# bus, built with the bench as the sim target builds it.  reset_core must
# fail on each, with the failure named beside the case.

NEGATIVE_DIR := $(BUILD)/sim_negative

.PHONY: sim-pair-cut-negative
.PRECIOUS: $(NEGATIVE_DIR)/%/rtl/.patched $(NEGATIVE_DIR)/%/obj/bench

# Copies of the RTL with each bad write bus
$(NEGATIVE_DIR)/%/rtl/.patched: $(SIM_RTL) tests/cases/pair_cut/%.patch
	rm -rf $(NEGATIVE_DIR)/$*/rtl
	@mkdir -p $(NEGATIVE_DIR)/$*
	cp -r rtl $(NEGATIVE_DIR)/$*/rtl
	patch -d $(NEGATIVE_DIR)/$* -p1 --fuzz=0 --no-backup-if-mismatch -s < tests/cases/pair_cut/$*.patch
	touch $@

$(NEGATIVE_DIR)/%/obj/bench: $(NEGATIVE_DIR)/%/rtl/.patched $(SIM_TB) $(SIM_HEADERS)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --x-initial unique --x-assign unique -Itb \
	  --top-module $(SIM_TOP) -Mdir $(NEGATIVE_DIR)/$*/obj -o bench \
	  $(patsubst rtl/%,$(NEGATIVE_DIR)/$*/rtl/%,$(SIM_RTL)) $(SIM_TB) \
	  > $(NEGATIVE_DIR)/$*/build.log 2>&1 || { tail -20 $(NEGATIVE_DIR)/$*/build.log; exit 1; }

# Bad cases and the failure that reset_core must give on each
PAIR_CUT_CASES := unmended:pair.cut reset_ignored:not.the.state.sent

sim-pair-cut-negative: $(foreach case,$(PAIR_CUT_CASES),$(NEGATIVE_DIR)/$(firstword $(subst :, ,$(case)))/obj/bench)
	@status=0; \
	for case in $(PAIR_CUT_CASES); do \
	  name=$${case%%:*}; pattern=$${case#*:}; log=$(NEGATIVE_DIR)/$$name/run.reset_core.log; \
	  code=0; \
	  $(NEGATIVE_DIR)/$$name/obj/bench +test=reset_core +period_ns=$(SIM_PERIOD) > $$log 2>&1 || code=$$?; \
	  if grep -q "BENCH FAIL.*$$pattern" $$log && \
	     [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" != "BENCH PASS" ]; then \
	    echo "sim-pair-cut-negative: reset_core failed on the bad write bus $$name, as it must"; \
	    grep -m1 "BENCH FAIL.*$$pattern" $$log; \
	  else \
	    echo "sim-pair-cut-negative: reset_core did not fail on the bad write bus $$name (exit code $$code)"; \
	    tail -5 $$log; status=1; \
	  fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Offset of a copy applied at a restart
# ------------------------------------------------------------------------------
# The case of tests/cases/offset_apply is a copy of the RTL whose first read
# after a restart takes link 0's new offset shifted by one bit.  The
# offset_apply bench must fail on it, naming a row of link 0.

OFFSET_NEGATIVE_DIR := $(OFFSET_DIR)/negative
OFFSET_CASE         := tests/cases/offset_apply/start_offset_halved.patch

.PHONY: sim-offset-apply-negative

$(OFFSET_NEGATIVE_DIR)/rtl/.patched: $(SIM_RTL) $(OFFSET_CASE)
	rm -rf $(OFFSET_NEGATIVE_DIR)/rtl
	@mkdir -p $(OFFSET_NEGATIVE_DIR)
	cp -r rtl $(OFFSET_NEGATIVE_DIR)/rtl
	patch -d $(OFFSET_NEGATIVE_DIR) -p1 --fuzz=0 --no-backup-if-mismatch -s < $(OFFSET_CASE)
	touch $@

$(OFFSET_NEGATIVE_DIR)/obj/bench: $(OFFSET_NEGATIVE_DIR)/rtl/.patched $(OFFSET_TB) $(SIM_HEADERS)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --x-initial unique --x-assign unique -Itb \
	  --top-module $(OFFSET_TOP) -Mdir $(OFFSET_NEGATIVE_DIR)/obj -o bench \
	  $(patsubst rtl/%,$(OFFSET_NEGATIVE_DIR)/rtl/%,$(SIM_RTL)) $(OFFSET_TB) \
	  > $(OFFSET_NEGATIVE_DIR)/build.log 2>&1 || { tail -20 $(OFFSET_NEGATIVE_DIR)/build.log; exit 1; }

sim-offset-apply-negative: $(OFFSET_NEGATIVE_DIR)/obj/bench
	@log=$(OFFSET_NEGATIVE_DIR)/run.offset_apply.log; \
	code=0; \
	$(OFFSET_NEGATIVE_DIR)/obj/bench +test=offset_apply +period_ns=$(SIM_PERIOD) > $$log 2>&1 || code=$$?; \
	if grep -q "BENCH FAIL.*link 0.*row" $$log && \
	   [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" != "BENCH PASS" ]; then \
	  echo "sim-offset-apply-negative: offset_apply failed on the halved start offset, as it must"; \
	  grep -m1 "BENCH FAIL.*link 0.*row" $$log; \
	else \
	  echo "sim-offset-apply-negative: offset_apply did not fail on the halved start offset (exit code $$code)"; \
	  tail -5 $$log; exit 1; \
	fi
