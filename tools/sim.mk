# ==============================================================================
#  sim.mk                      Simulator command line
# ==============================================================================

# Poppy runs in four states. Netlists and the kit cells that the RTL
# instantiates run without their specify blocks, so cells have no delay.
SIM_THREADS ?= 4
sim_run      = poppy sim --threads $(SIM_THREADS) -nospecify --top $(1) -f $(2)

# Timed run of a netlist: $(call sim_timed,TOP,FILES,SCOPE,SDF,min|max,NOTICES)
# The timer writes each delay as (min::max) with the typical value empty, and
# Poppy takes an empty value as no delay, so a run names min or max. Notices
# are only written, and a notifier never drives a register to X. The bench
# judges the outputs. Wires to the block's output ports are annotated as well.
sim_timed = poppy sim --threads $(SIM_THREADS) --top $(1) -f $(2) -sdf $(5):$(3)=$(4) -sdf_port_wires \
            -tchk_report $(6)

# The annotation summary of a timed run, one line
sim_timed_summary = grep -h '^\[sdf\]\|^poppy: warning: .*not applied' $(1)

TOOL_PROGRAMS += poppy
