# ==============================================================================
# shift_exit.mk    Netlist run through scan shift mode and back
# ==============================================================================
# The run reads the routed netlists TOP_FINAL_V and LANE_FINAL_V and the cell
# models of the scan shift check, all named in targets.mk.  That file is read
# after this one, so its variables are expanded in recipes only, and the
# testbench is built by a sub-make that is handed the paths.

.PHONY: shift-exit shift-exit-negative

SHIFT_EXIT_BUILD   = $(TARGETS_BUILD)/shift_exit
SHIFT_EXIT_THREADS = 4
SHIFT_EXIT_SEED    = 7
SHIFT_EXIT_PARTS   = 6
SHIFT_EXIT_TB      = tb/injector_tb_pkg.sv tb/tb_clock.sv tb/apb_master.sv tb/load_driver.sv \
                     tb/ttc_driver.sv tb/phy_monitor.sv tb/shift_exit_tb.sv
SHIFT_EXIT_MAKE    = $(MAKE) --no-print-directory SHIFT_EXIT_DIR=$(SHIFT_EXIT_BUILD) \
                     SHIFT_EXIT_TOP=$(TOP_FINAL_V) SHIFT_EXIT_LANE=$(LANE_FINAL_V) \
                     SHIFT_EXIT_CELLS=$(SCAN_BUILD)/cells.v $(SHIFT_EXIT_BUILD)/obj/shift_exit
SHIFT_EXIT_RUN     = $(SHIFT_EXIT_BUILD)/obj/shift_exit +verilator+rand+reset+2 +verilator+seed+$(SHIFT_EXIT_SEED)

# ------------------------------------------------------------------------------
# Chain table and testbench build, in the sub-make
# ------------------------------------------------------------------------------

ifdef SHIFT_EXIT_DIR

.PHONY: shift-exit-inputs

# Rewritten only when the inputs are pointed elsewhere, so that an older
# netlist named instead still rebuilds
$(SHIFT_EXIT_DIR)/inputs.txt: shift-exit-inputs
	@mkdir -p $(SHIFT_EXIT_DIR)
	@echo "$(SHIFT_EXIT_TOP) $(SHIFT_EXIT_LANE) $(SHIFT_EXIT_CELLS)" | cmp -s - $@ \
	    || echo "$(SHIFT_EXIT_TOP) $(SHIFT_EXIT_LANE) $(SHIFT_EXIT_CELLS)" > $@

$(SHIFT_EXIT_DIR)/shift_chains.svh: $(SHIFT_EXIT_DIR)/inputs.txt $(SHIFT_EXIT_TOP) $(SHIFT_EXIT_LANE) \
                                    scripts/shift_exit.py scripts/scan_shift.py
	@mkdir -p $(SHIFT_EXIT_DIR)
	$(PYTHON) scripts/shift_exit.py --top $(SHIFT_EXIT_TOP) --lane $(SHIFT_EXIT_LANE) --out $(SHIFT_EXIT_DIR) \
	    > $(SHIFT_EXIT_DIR)/chains.log 2>&1 || { cat $(SHIFT_EXIT_DIR)/chains.log; exit 1; }

$(SHIFT_EXIT_DIR)/obj/shift_exit: $(SHIFT_EXIT_DIR)/inputs.txt $(SHIFT_EXIT_DIR)/shift_chains.svh $(SHIFT_EXIT_CELLS) \
                                  $(SHIFT_EXIT_TOP) $(SHIFT_EXIT_LANE) tb/models/fakeram7_256x256.sv $(SHIFT_EXIT_TB) \
                                  $(wildcard tb/*.svh)
	verilator --binary --timing -j $(SHIFT_EXIT_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --x-initial unique --x-assign unique -Itb -I$(SHIFT_EXIT_DIR) \
	  --top-module shift_exit_tb -Mdir $(SHIFT_EXIT_DIR)/obj -o shift_exit \
	  $(SHIFT_EXIT_CELLS) $(SHIFT_EXIT_DIR)/clock_gates.v tb/models/fakeram7_256x256.sv \
	  $(SHIFT_EXIT_LANE) $(SHIFT_EXIT_TOP) $(SHIFT_EXIT_TB) \
	  > $(SHIFT_EXIT_DIR)/build.log 2>&1 || { tail -n 20 $(SHIFT_EXIT_DIR)/build.log; exit 1; }
	@touch $@

endif

# ------------------------------------------------------------------------------
# Run and verdict
# ------------------------------------------------------------------------------

# shift_verdict LOG CODE SECONDS: the bench's PASS and FAIL lines, its first
# failed checks and a last line; a pass needs exit code 0, a PASS line from
# every part, no failed check and BENCH PASS last
define SHIFT_EXIT_VERDICT
shift_verdict() { \
  grep -E '^(PASS|FAIL) ' $$1; \
  grep -m 5 'BENCH FAIL' $$1 | sed 's/^/     /'; \
  passes=$$(grep -c '^PASS ' $$1); \
  last=$$(grep -E '^BENCH (PASS|FAIL)' $$1 | tail -n 1); \
  if [ "$$2" = 0 ] && [ "$$passes" = $(SHIFT_EXIT_PARTS) ] && [ "$$last" = "BENCH PASS" ] \
     && ! grep -qE '^FAIL |BENCH FAIL' $$1; then \
    echo "shift_exit: every part passed ($$3 s run)"; return 0; \
  fi; \
  echo "shift_exit: $$passes of $(SHIFT_EXIT_PARTS) parts passed, exit code $$2, $${last:-no verdict} ($$3 s run)"; \
  return 1; \
}
endef

shift-exit:
	@mkdir -p $(SHIFT_EXIT_BUILD)
	@start=$$(date +%s); $(SHIFT_EXIT_MAKE); echo "shift-exit: build up to date after $$(( $$(date +%s) - start )) s"
	@$(SHIFT_EXIT_VERDICT); $(TARGETS_VERDICT); \
	start=$$(date +%s); code=0; \
	$(SHIFT_EXIT_RUN) > $(SHIFT_EXIT_BUILD)/run.log 2>&1 || code=$$?; \
	status=0; \
	shift_verdict $(SHIFT_EXIT_BUILD)/run.log $$code $$(( $$(date +%s) - start )) \
	    > $(SHIFT_EXIT_BUILD)/shift_exit.log || status=1; \
	verdict $(SHIFT_EXIT_BUILD)/shift_exit.log; \
	exit $$status

# Two bad inputs.  Without the reload after the exit, row 8, which every
# SRAM wrote at the first core_clk edge after it, must fail on the PHY
# ports.  With chain 5's scan input held low, that chain must miss.
shift-exit-negative:
	@mkdir -p $(SHIFT_EXIT_BUILD)
	@$(SHIFT_EXIT_MAKE)
	@$(TARGETS_EXPECT_FAILURE); \
	if $(SHIFT_EXIT_RUN) +skip_reload > $(SHIFT_EXIT_BUILD)/negative_reload.log 2>&1 \
	    && grep -qx 'BENCH PASS' $(SHIFT_EXIT_BUILD)/negative_reload.log; then \
	  echo "shift-exit-negative: the check passed a run without the window reload"; exit 1; \
	fi; \
	if grep -q '^PASS playback_after' $(SHIFT_EXIT_BUILD)/negative_reload.log; then \
	  echo "shift-exit-negative: playback after the exit passed without the window reload"; exit 1; \
	fi; \
	expect_failure $(SHIFT_EXIT_BUILD)/negative_reload.log shift-exit-negative \
	    "^BENCH FAIL [0-9.]+ ns: lane [0-7]: frame BX [0-9]+ .*: first half is not a recorded half of link [0-7] \(idx 8,"
	@$(TARGETS_EXPECT_FAILURE); \
	if $(SHIFT_EXIT_RUN) +stuck_chain=5 > $(SHIFT_EXIT_BUILD)/negative_chain.log 2>&1 \
	    && grep -qx 'BENCH PASS' $(SHIFT_EXIT_BUILD)/negative_chain.log; then \
	  echo "shift-exit-negative: the check passed a chain with its scan input held low"; exit 1; \
	fi; \
	expect_failure $(SHIFT_EXIT_BUILD)/negative_chain.log shift-exit-negative "^FAIL chains 1 failed checks" && \
	expect_failure $(SHIFT_EXIT_BUILD)/negative_chain.log shift-exit-negative \
	    "^BENCH FAIL [0-9.]+ ns: chain 5 of [0-9]+ flops"
