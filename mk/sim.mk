# ==============================================================================
# sim.mk    Testbench runs in both simulators
# ==============================================================================

include tools/sim.mk

SIM_DIR     := $(BUILD)/sim
SIM_TOP     := injector_tb
SIM_THREADS := 2
SIM_PERIOD  := 0.8911
SIM_RUNS    := workload reset_core reset_tx reset_apb reset_min bx_reset_slots \
               tx_slow jitter delay_change orbit reload apb_cut

SIM_RTL     := $(sort $(wildcard rtl/*.sv))
SIM_PARTS   := tb/injector_tb_pkg.sv tb/tb_clock.sv tb/apb_master.sv tb/load_driver.sv \
               tb/ttc_driver.sv tb/phy_monitor.sv tb/models/fakeram7_256x256.sv \
               tb/models/ICGx1_ASAP7_75t_R.sv
SIM_TB      := $(SIM_PARTS) tb/injector_tb.sv
SIM_HEADERS := $(wildcard tb/*.svh)

# Second bench: core copies applied at restarts
OFFSET_DIR  := $(BUILD)/sim_offset_apply
OFFSET_TOP  := offset_apply_tb
OFFSET_TB   := $(SIM_PARTS) tests/offset_apply/offset_apply_tb.sv

.PHONY: sim sim-4state

# ------------------------------------------------------------------------------
# Two-state build, as the sign-off bench check makes it
# ------------------------------------------------------------------------------

$(SIM_DIR)/obj/bench: $(SIM_RTL) $(SIM_TB) $(SIM_HEADERS)
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --x-initial unique --x-assign unique -Itb \
	  --top-module $(SIM_TOP) -Mdir $(SIM_DIR)/obj -o bench \
	  $(SIM_RTL) $(SIM_TB) > $(SIM_DIR)/build.log 2>&1 || { tail -20 $(SIM_DIR)/build.log; exit 1; }

$(SIM_DIR)/files.f: $(SIM_RTL) $(SIM_TB)
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_RTL) +incdir+tb $(SIM_TB) > $@

$(OFFSET_DIR)/obj/bench: $(SIM_RTL) $(OFFSET_TB) $(SIM_HEADERS)
	@mkdir -p $(OFFSET_DIR)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --x-initial unique --x-assign unique -Itb \
	  --top-module $(OFFSET_TOP) -Mdir $(OFFSET_DIR)/obj -o bench \
	  $(SIM_RTL) $(OFFSET_TB) > $(OFFSET_DIR)/build.log 2>&1 || { tail -20 $(OFFSET_DIR)/build.log; exit 1; }

$(OFFSET_DIR)/files.f: $(SIM_RTL) $(OFFSET_TB)
	@mkdir -p $(OFFSET_DIR)
	printf '%s\n' $(SIM_RTL) +incdir+tb $(OFFSET_TB) > $@

# ------------------------------------------------------------------------------
# Runs: each passes when its last line is BENCH PASS and no check failed
# ------------------------------------------------------------------------------

# verdict LOG RUN SECONDS CODE: pass needs exit code 0, BENCH PASS last and no BENCH FAIL
define SIM_VERDICT
verdict() { \
  last=$$(grep -E '^BENCH (PASS|FAIL)' $$1 | tail -1); \
  if [ "$$4" != 0 ] || grep -q 'BENCH FAIL' $$1 || [ "$$last" != "BENCH PASS" ]; then \
    echo "FAIL $$2: $$(grep -m1 'BENCH FAIL' $$1 || echo "exit code $$4, $$(tail -1 $$1)")"; return 1; \
  fi; \
  echo "pass $$2 ($$3 s)"; \
}
endef

sim: $(SIM_DIR)/obj/bench $(OFFSET_DIR)/obj/bench
	@$(SIM_VERDICT); \
	status=0; \
	for run in $(SIM_RUNS); do \
	  start=$$(date +%s.%N); \
	  code=0; \
	  $(SIM_DIR)/obj/bench +test=$$run +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/run.$$run.log 2>&1 || code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict $(SIM_DIR)/run.$$run.log $$run $$seconds $$code || status=1; \
	done; \
	start=$$(date +%s.%N); \
	code=0; \
	$(OFFSET_DIR)/obj/bench +test=offset_apply +period_ns=$(SIM_PERIOD) > $(OFFSET_DIR)/run.offset_apply.log 2>&1 || code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	verdict $(OFFSET_DIR)/run.offset_apply.log offset_apply $$seconds $$code || status=1; \
	exit $$status

sim-4state: $(SIM_DIR)/files.f $(OFFSET_DIR)/files.f
	@$(SIM_VERDICT); \
	status=0; \
	for run in $(SIM_RUNS); do \
	  start=$$(date +%s.%N); \
	  code=0; \
	  $(SIM_4STATE) +test=$$run > $(SIM_DIR)/four_state.$$run.log 2>&1 || code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict $(SIM_DIR)/four_state.$$run.log $$run $$seconds $$code || status=1; \
	done; \
	start=$$(date +%s.%N); \
	code=0; \
	$(OFFSET_4STATE) +test=offset_apply > $(OFFSET_DIR)/four_state.offset_apply.log 2>&1 || code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	verdict $(OFFSET_DIR)/four_state.offset_apply.log offset_apply $$seconds $$code || status=1; \
	exit $$status
