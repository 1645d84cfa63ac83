# ==============================================================================
# sim_strict.mk    The strict bench: pair-cut case and strict row check
# ==============================================================================
# Three bench files are fixed for sign-off, so the pair-cut case of reset_core
# and the strict row check live in a patch over copies of them
# (tb/strict/bench.patch).  sim-strict builds the patched bench as the sim
# target builds the bench, and runs every run of SIM_RUNS on it.
# sim-strict-negative builds it on two copies of the RTL with a bad write bus
# (tests/cases/pair_cut): one that clears its chip enables at the first edge
# in reset, whatever the write, and one that never clears them.  It passes
# only if reset_core fails on each: on a pair cut for the first, and on the
# row check for the second.

STRICT_DIR     := $(BUILD)/sim_strict
STRICT_PATCH   := tb/strict/bench.patch
STRICT_FILES   := $(patsubst tb/%,$(STRICT_DIR)/tb/%,$(SIM_TB))

.PHONY: sim-strict sim-strict-negative
.PRECIOUS: $(STRICT_DIR)/bad/%/rtl/.patched $(STRICT_DIR)/bad/%/obj/bench

# Copies of the bench with the patch applied, with no fuzz
$(STRICT_DIR)/tb/.patched: $(SIM_TB) $(SIM_HEADERS) $(STRICT_PATCH)
	rm -rf $(STRICT_DIR)/tb
	@mkdir -p $(STRICT_DIR)
	cp -r tb $(STRICT_DIR)/tb
	patch -d $(STRICT_DIR) -p1 --fuzz=0 --no-backup-if-mismatch -s < $(STRICT_PATCH)
	touch $@

# Copies of the RTL with each bad write bus
$(STRICT_DIR)/bad/%/rtl/.patched: $(SIM_RTL) tests/cases/pair_cut/%.patch
	rm -rf $(STRICT_DIR)/bad/$*/rtl
	@mkdir -p $(STRICT_DIR)/bad/$*
	cp -r rtl $(STRICT_DIR)/bad/$*/rtl
	patch -d $(STRICT_DIR)/bad/$* -p1 --fuzz=0 --no-backup-if-mismatch -s < tests/cases/pair_cut/$*.patch
	touch $@

# strict_build DIR RTL...: the two-state bench of the patched files in DIR
define STRICT_BUILD
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --x-initial unique --x-assign unique -I$(STRICT_DIR)/tb \
	  --top-module $(SIM_TOP) -Mdir $(1) -o bench \
	  $(2) $(STRICT_FILES) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
endef

$(STRICT_DIR)/obj/bench: $(STRICT_DIR)/tb/.patched $(SIM_RTL)
	$(call STRICT_BUILD,$(STRICT_DIR)/obj,$(SIM_RTL))

$(STRICT_DIR)/bad/%/obj/bench: $(STRICT_DIR)/tb/.patched $(STRICT_DIR)/bad/%/rtl/.patched
	$(call STRICT_BUILD,$(STRICT_DIR)/bad/$*/obj,$(patsubst rtl/%,$(STRICT_DIR)/bad/$*/rtl/%,$(SIM_RTL)))

sim-strict: $(STRICT_DIR)/obj/bench
	@$(SIM_VERDICT); \
	status=0; \
	for run in $(SIM_RUNS); do \
	  start=$$(date +%s.%N); \
	  code=0; \
	  $(STRICT_DIR)/obj/bench +test=$$run +period_ns=$(SIM_PERIOD) > $(STRICT_DIR)/run.$$run.log 2>&1 || code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict $(STRICT_DIR)/run.$$run.log $$run $$seconds $$code || status=1; \
	done; \
	grep -h '^pair cut, slot position' $(STRICT_DIR)/run.reset_core.log || { echo "sim-strict: reset_core ran no pair cut"; status=1; }; \
	exit $$status

# Each bad case and the failure that reset_core must give on it
STRICT_BAD_CASES := unmended:pair.cut reset_ignored:not.the.state.sent

sim-strict-negative: $(foreach case,$(STRICT_BAD_CASES),$(STRICT_DIR)/bad/$(firstword $(subst :, ,$(case)))/obj/bench)
	@status=0; \
	for case in $(STRICT_BAD_CASES); do \
	  name=$${case%%:*}; pattern=$${case#*:}; log=$(STRICT_DIR)/bad/$$name/run.reset_core.log; \
	  code=0; \
	  $(STRICT_DIR)/bad/$$name/obj/bench +test=reset_core +period_ns=$(SIM_PERIOD) > $$log 2>&1 || code=$$?; \
	  if grep -q "BENCH FAIL.*$$pattern" $$log && \
	     [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" != "BENCH PASS" ]; then \
	    echo "sim-strict-negative: reset_core failed on the bad write bus $$name, as it must"; \
	    grep -m1 "BENCH FAIL.*$$pattern" $$log; \
	  else \
	    echo "sim-strict-negative: reset_core did not fail on the bad write bus $$name (exit code $$code)"; \
	    tail -5 $$log; status=1; \
	  fi; \
	done; \
	exit $$status
