# ==============================================================================
#  sim.mk                      Simulator command line
# ==============================================================================

# Poppy runs in four states. Netlists and the kit cells that the RTL
# instantiates run without their specify blocks, so cells have no delay.
SIM_THREADS ?= 4
sim_run      = poppy sim --threads $(SIM_THREADS) -nospecify --top $(1) -f $(2)

TOOL_PROGRAMS += poppy

# Commands that the flow runs, present on the machine
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck openroad signoff; do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

.PHONY: tools-present
