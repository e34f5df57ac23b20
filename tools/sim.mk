# ==============================================================================
#  sim.mk                      Simulator command line
# ==============================================================================

# Poppy runs in four states. Netlists and the kit cells that the RTL
# instantiates run without their specify blocks, so cells have no delay.
SIM_THREADS ?= 4
sim_run      = poppy sim --threads $(SIM_THREADS) -nospecify --top $(1) -f $(2)

# A run whose registers in every instance of one module start drawn from a
# seed, not X: $(call sim_run_drawn,TOP,FILELIST,MODULE,SEED)
sim_run_drawn = $(call sim_run,$(1),$(2)) --two-state=random:$(4) --two-state-module $(3)

# Timed run of a netlist: $(call sim_timed,TOP,FILES,SCOPE,SDF,min|max,NOTICES)
# The timer writes each delay as (min::max) with the typical value empty, and
# Poppy takes an empty value as no delay, so a run names min or max. Notices
# are only written, and a notifier never drives a register to X. The bench
# judges the outputs. Wires to the block's output ports are annotated as well.
sim_timed = poppy sim --threads $(SIM_THREADS) --top $(1) -f $(2) -sdf $(5):$(3)=$(4) -sdf_port_wires \
            -tchk_report $(6)

# The annotation summary of a timed run, one line
sim_timed_summary = grep -h '^\[sdf\]\|^poppy: warning: .*not applied' $(1)

# Succeeds when a timed run's log shows every cell matched and every arc, wire
# and check of its SDF applied: $(call sim_timed_complete,LOG)
sim_timed_complete = grep -qE '^\[sdf\] .*cells ([0-9]+)/\1 matched .*IOPATH ([0-9]+) \(\2 applied\); INTERCONNECT/PORT ([0-9]+) \(\3 applied, 0 unresolved\); TIMINGCHECK ([0-9]+) \(\4 applied\);.* parse errors 0;' $(1)

# Probe of the annotation on one register between two cells
# (tools/README.rst, section 7). The hand-written SDF has a negative hold and
# removal limit, and a copy has them at zero.
SDF_PROBE_DIR   := $(BUILD_DIR)/checks/sdf_probe
SDF_PROBE_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

sdf-probe:
	@mkdir -p $(SDF_PROBE_DIR)
	@sed 's/(-0\.[0-9]*::-0\.[0-9]*)/(0.000::0.000)/' tools/sdf_probe/sdf_probe.sdf > $(SDF_PROBE_DIR)/zero_limits.sdf
	@for run in typ:negative max:negative max:zero_limits; do \
	    delays=$${run%%:*}; sdf=$${run#*:}; \
	    file=$$( [ $$sdf = negative ] && echo tools/sdf_probe/sdf_probe.sdf || echo $(SDF_PROBE_DIR)/$$sdf.sdf ); \
	    echo "sdf_probe: $$delays delays, $$sdf limits"; \
	    poppy sim --threads 1 --top sdf_probe $(SDF_PROBE_CELLS) tools/sdf_probe/sdf_probe.sv \
	        -sdf $$delays:sdf_probe.dut=$$file -sdf_port_wires -tchk_report $(SDF_PROBE_DIR)/$$delays.$$sdf.notices \
	        > $(SDF_PROBE_DIR)/$$delays.$$sdf.log 2>&1 || { tail -5 $(SDF_PROBE_DIR)/$$delays.$$sdf.log; exit 1; }; \
	    grep -h '^sdf_probe: \(D\|q\|y\) \|^\[tchk\]' $(SDF_PROBE_DIR)/$$delays.$$sdf.log; \
	    sed -n '2,$$p' $(SDF_PROBE_DIR)/$$delays.$$sdf.notices; \
	done

.PHONY: sdf-probe

TOOL_PROGRAMS += poppy
