# ==============================================================================
# tools.mk    Commands of the synthesis, layout, simulation and proof tools
# ==============================================================================
# Every run is pinned to THREADS threads, so that it repeats exactly.

THREADS ?= 4

SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
PNR           := laypnr -no_init -no_splash -threads $(THREADS) -exit
SIM           := poppy sim

# The proof is held to four threads whatever THREADS says, so its run time
# and memory stay within the CI budget
EQUIV         := env EQUIV_THREADS=4 tools/equiv.sh

# Printed into every stage's digest, so a new tool version reruns the stage
TOOL_VERSIONS := gatesyn --version; laypnr --version
