# ==============================================================================
# sim.mk    Command line of the four-state simulator
# ==============================================================================
# One run of the testbench; the run's plusargs follow.

SIM_4STATE = poppy sim --threads 2 -f $(SIM_DIR)/files.f --top $(SIM_TOP) --seed 1
