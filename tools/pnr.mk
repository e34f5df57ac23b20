# ==============================================================================
#  pnr.mk                      Place-and-route command line
# ==============================================================================

# laypnr runs the OpenROAD Tcl of flow/ as it stands. Threads are pinned so
# that runs repeat.
PNR_THREADS ?= 8
PNR         ?= laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)
PNR_RUN      = $(PNR) -threads $(PNR_THREADS) -no_splash -exit

TOOL_PROGRAMS += $(PNR)

# Options and messages of the tool that the layout scripts read
export PNR_HOOKS := tools/pnr_hooks.tcl
