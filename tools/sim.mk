# ==============================================================================
#  sim.mk                      Simulator command line
# ==============================================================================

# Poppy runs in four states. Netlists and the kit cells that the RTL
# instantiates run without their specify blocks, so cells have no delay.
SIM_THREADS ?= 4
sim_run      = poppy sim --threads $(SIM_THREADS) -nospecify --top $(1) -f $(2)

TOOL_PROGRAMS += poppy
