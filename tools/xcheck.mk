# ==============================================================================
# xcheck.mk    Command line of the four-state reset check
# ==============================================================================
# The file list follows.  An $error in the bench ends the run with exit 1.

XCHECK_SIM = poppy sim --threads 2 --build-threads 2 --error-exit 1 --top xcheck_tb --seed 1 -f
