# ==============================================================================
# sim.mk    Command line of the four-state simulator
# ==============================================================================
# One run of the testbench; the run's plusargs follow.

SIM_4STATE = poppy sim --threads 2 -f $(SIM_DIR)/files.f --top $(SIM_TOP) --seed 1
OFFSET_4STATE = poppy sim --threads 2 -f $(OFFSET_DIR)/files.f --top $(OFFSET_TOP) --seed 1
