# ==============================================================================
#  checks.mk                   Design checks beyond the sign-off command
# ==============================================================================

# The checks read what the layout and sign-off runs left in build/ and never
# start those runs. A missing input fails the check. Each check also runs the
# bad cases of tests/cases/ that belong to it, each of which it must reject.

CHECK_DIR := $(BUILD_DIR)/checks

# SIGNOFF_OUT names the sign-off run whose parasitics, activity, power and IR
# the checks read: the whole one of make signoff by default, or a partial run
# such as one with --only power,ir and an --out of its own.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
KIT_REF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELLS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_MASTER).v
SIM_LIMIT := 1800

# Every simulation is told the level's top, the path from the bench's dut to
# serow_rue's own hierarchy, and the level's RTL and bench defines
LEVEL_CORE  := dut$(if $(INSTANCE_PREFIX),.$(INSTANCE_PREFIX:%.=%))
SIM_DEFINES := +define+LEVEL_TOP=$(DESIGN) +define+LEVEL_CORE=$(LEVEL_CORE) +define+LEVEL_BINS=$(LEVEL_BINS) \
               $(addprefix +define+,$(LEVEL_DEFINES) $(BENCH_DEFINES))

# Lengths of the level's windows in core cycles, from its bin count: the frame
# scan of two lanes, the clear of two banks at a time and the six-pass BIST
LEVEL_WORDS  := $(shell expr $(LEVEL_BINS) / 4)
SCAN_CYCLES  := $(shell expr 6 \* $(LEVEL_BINS))
CLEAR_CYCLES := $(shell expr 6 \* $(LEVEL_WORDS))
BIST_CYCLES  := $(shell expr 60 \* $(LEVEL_WORDS))

# Threads of each timer session
CHECK_THREADS ?= 4

# Prefix of each bad case that names units under a prefix no level has:
# $(call case_prefix,CASE)
case_prefix = $$(sed -e '/^\#/d' -e '/^ *$$/d' $(1))

# Fail unless every file named exists: $(call need,CHECK,FILES)
need = for file in $(2); do test -s $$file || { echo "$(1): FAIL $$file is missing"; exit 1; }; done

# The check's own lines and the first errors of a log, else its tail:
# $(call show_failure,CHECK,LOG)
show_failure = { { grep -h '^$(1): ' $(2); grep -h '^ERROR' $(2) | head -4; } | grep . || tail -8 $(2); }

# ------------------------------------------------------------------------------
#  Scan shift through every chain
# ------------------------------------------------------------------------------
SCAN_NETLIST ?= $(BUILD_DIR)/final.v

# $(call scan_run,NETLIST,STEM)
scan_run = $(PYTHON_EXE) scripts/scan_chains.py $(1) --top $(DESIGN) --package $(2)_lengths.sv > $(2).log 2>&1 \
           && printf '%s\n' $(SIM_DEFINES) $(2)_lengths.sv $(SIM_CELLS) $(1) scripts/scan_tb.sv > $(2).f \
           && timeout $(SIM_LIMIT) $(call sim_run,scan_tb,$(2).f) >> $(2).log 2>&1 \
           && grep -q '^check_scan: PASS' $(2).log

check-scan:
	@$(call need,check_scan,$(SCAN_NETLIST) $(SIM_CELLS))
	@mkdir -p $(CHECK_DIR)
	@if $(call scan_run,$(SCAN_NETLIST),$(CHECK_DIR)/scan); then \
	    grep -h '^check_scan: PASS' $(CHECK_DIR)/scan.log; \
	else \
	    $(call show_failure,check_scan,$(CHECK_DIR)/scan.log); echo "check_scan: FAIL on $(SCAN_NETLIST)"; exit 1; \
	fi
	@for case in tests/cases/scan_*.sed; do \
	    name=$$(basename $$case .sed); \
	    sed -f $$case $(SCAN_NETLIST) > $(CHECK_DIR)/$$name.v; \
	    if cmp -s $(SCAN_NETLIST) $(CHECK_DIR)/$$name.v; then echo "check_scan: $$name changes nothing"; exit 1; fi; \
	    if $(call scan_run,$(CHECK_DIR)/$$name.v,$(CHECK_DIR)/$$name); then \
	        echo "check_scan: $$name was accepted"; exit 1; \
	    fi; \
	    grep -q '^check_scan: FAIL' $(CHECK_DIR)/$$name.log \
	        || { echo "check_scan: $$name did not run"; tail -5 $(CHECK_DIR)/$$name.log; exit 1; }; \
	    echo "check_scan: $$name rejected: $$(grep -m1 '^check_scan: FAIL' $(CHECK_DIR)/$$name.log | sed 's/^check_scan: FAIL //')"; \
	done

# ------------------------------------------------------------------------------
#  Control outputs after reset, four-state, RTL and netlist
# ------------------------------------------------------------------------------
XPROP_NETLIST ?= $(BUILD_DIR)/final.v

# $(call xprop_run,DESIGN_FILES,STEM)
xprop_run = printf '%s\n' $(SIM_DEFINES) $(SIM_CELLS) $(1) scripts/xprop_tb.sv > $(2).f \
            && timeout $(SIM_LIMIT) $(call sim_run,xprop_tb,$(2).f) > $(2).log 2>&1 \
            && grep -q '^check_xprop: PASS' $(2).log

check-xprop:
	@$(call need,check_xprop,$(SYNTH_RTL) $(XPROP_NETLIST) $(SIM_CELLS))
	@mkdir -p $(CHECK_DIR)
	@$(call xprop_run,$(SYNTH_RTL),$(CHECK_DIR)/xprop_rtl) \
	    || { $(call show_failure,check_xprop,$(CHECK_DIR)/xprop_rtl.log); echo "check_xprop: FAIL on the RTL"; exit 1; }
	@$(call xprop_run,$(XPROP_NETLIST),$(CHECK_DIR)/xprop_netlist) \
	    || { $(call show_failure,check_xprop,$(CHECK_DIR)/xprop_netlist.log); echo "check_xprop: FAIL on $(XPROP_NETLIST)"; exit 1; }
	@echo "check_xprop: PASS on the RTL and $(XPROP_NETLIST), $$(sed -n 's/^check_xprop: PASS //p' $(CHECK_DIR)/xprop_netlist.log)"
	@for case in tests/cases/xprop_*.sed; do \
	    name=$$(basename $$case .sed); \
	    cat $(SYNTH_RTL) | sed -f $$case > $(CHECK_DIR)/$$name.sv; \
	    if cat $(SYNTH_RTL) | cmp -s - $(CHECK_DIR)/$$name.sv; then echo "check_xprop: $$name changes nothing"; exit 1; fi; \
	    if $(call xprop_run,$(CHECK_DIR)/$$name.sv,$(CHECK_DIR)/$$name); then \
	        echo "check_xprop: $$name was accepted"; exit 1; \
	    fi; \
	    grep -q '^check_xprop: FAIL' $(CHECK_DIR)/$$name.log \
	        || { echo "check_xprop: $$name did not run"; tail -5 $(CHECK_DIR)/$$name.log; exit 1; }; \
	    echo "check_xprop: $$name rejected: $$(grep -m1 '^check_xprop: FAIL' $(CHECK_DIR)/$$name.log | sed 's/^.*check_xprop: FAIL //')"; \
	done

.PHONY: check-scan check-xprop

# ------------------------------------------------------------------------------
#  Peak picker lists with bin 0 tied, unit bench
# ------------------------------------------------------------------------------
# Three period-0 histograms are streamed into one peak picker, and each list is
# held to the rule of the interface at list_done. The top-level bench never
# ties bin 0 with a kept peak, so its tie-break is checked here alone.
PEAK_TIES_CELLS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
PEAK_TIES_RTL   := rtl/serow_pkg.sv rtl/clock_gate.sv

# $(call peak_ties_run,PEAK_PICKER_SOURCE,STEM)
peak_ties_run = printf '%s\n' $(SIM_DEFINES) $(PEAK_TIES_CELLS) $(PEAK_TIES_RTL) $(1) scripts/peak_ties_tb.sv > $(2).f \
                && timeout $(SIM_LIMIT) $(call sim_run,peak_ties_tb,$(2).f) > $(2).log 2>&1 \
                && grep -q '^check_peak_ties: PASS' $(2).log

check-peak-ties:
	@$(call need,check_peak_ties,$(PEAK_TIES_CELLS) $(PEAK_TIES_RTL) rtl/peak_picker.sv scripts/peak_ties_tb.sv)
	@mkdir -p $(CHECK_DIR)
	@if $(call peak_ties_run,rtl/peak_picker.sv,$(CHECK_DIR)/peak_ties); then \
	    grep -h '^check_peak_ties: ' $(CHECK_DIR)/peak_ties.log; \
	else \
	    $(call show_failure,check_peak_ties,$(CHECK_DIR)/peak_ties.log); echo "check_peak_ties: FAIL on rtl/peak_picker.sv"; exit 1; \
	fi
	@for case in tests/cases/peak_ties_*.sed; do \
	    name=$$(basename $$case .sed); \
	    sed -f $$case rtl/peak_picker.sv > $(CHECK_DIR)/$$name.sv; \
	    if cmp -s rtl/peak_picker.sv $(CHECK_DIR)/$$name.sv; then echo "check_peak_ties: $$name changes nothing"; exit 1; fi; \
	    if $(call peak_ties_run,$(CHECK_DIR)/$$name.sv,$(CHECK_DIR)/$$name); then \
	        echo "check_peak_ties: $$name was accepted"; exit 1; \
	    fi; \
	    grep -q '^check_peak_ties: FAIL' $(CHECK_DIR)/$$name.log \
	        || { echo "check_peak_ties: $$name did not run"; tail -5 $(CHECK_DIR)/$$name.log; exit 1; }; \
	    echo "check_peak_ties: $$name rejected: $$(grep -m1 '^check_peak_ties: FAIL' $(CHECK_DIR)/$$name.log | sed 's/^check_peak_ties: FAIL //')"; \
	done

.PHONY: check-peak-ties

# ------------------------------------------------------------------------------
#  Apply and status handshakes under resets, unit bench
# ------------------------------------------------------------------------------
# cfg_sync runs between its two reset synchronizers while resets of the core,
# the ring and both are swept across the status and apply handshakes, at the
# level's core period and a ring clock that drifts against it. The main run
# starts with a raised status request over a holding register that was never
# captured. Each drawn run starts with the unit's registers drawn from its seed.
# A case lists the checks that must reject it, at least one of each line.
HANDSHAKE_DIR   := $(CHECK_DIR)/handshakes
HANDSHAKE_CELLS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
HANDSHAKE_RTL   := rtl/serow_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv
HANDSHAKE_CORE  := $(shell awk '$$1 == "create_clock" && $$3 == "core_clk" { print $$5 }' $(FUNC_SDC) 2>/dev/null)
HANDSHAKE_SEEDS := 1 2 3 4 5 6 7 8
HANDSHAKE_JOBS  := 4

# Each run is single-threaded, and four run at a time
check-handshakes: SIM_THREADS := 1

# $(call handshake_main,CFG_SYNC_SOURCE,STEM)
handshake_main = printf '%s\n' $(HANDSHAKE_CELLS) $(HANDSHAKE_RTL) $(1) tb/cfg_sync_tb.sv \
                     +core_period=$(HANDSHAKE_CORE) > $(2).f \
                 && timeout $(SIM_LIMIT) $(call sim_run,cfg_sync_tb,$(2).f) > $(2).log 2>&1 \
                 && grep -q '^check_handshakes: PASS' $(2).log

# A drawn run that fails leaves its log behind the main one
# $(call handshake_drawn,STEM)
handshake_drawn = ( count=0; \
                    for seed in $(HANDSHAKE_SEEDS); do \
                        timeout $(SIM_LIMIT) $(call sim_run_drawn,cfg_sync_tb,$(1).f,cfg_sync,$$seed) +keep_start \
                            > $(1).seed$$seed.log 2>&1 & \
                        count=$$((count + 1)); \
                        [ $$((count % $(HANDSHAKE_JOBS))) -ne 0 ] || wait; \
                    done; \
                    wait; \
                    for seed in $(HANDSHAKE_SEEDS); do \
                        grep -q '^check_handshakes: PASS' $(1).seed$$seed.log \
                        || { echo "check_handshakes: drawn start, seed $$seed:" >> $(1).log; \
                             cat $(1).seed$$seed.log >> $(1).log; exit 1; }; \
                    done )

check-handshakes:
	@$(call need,check_handshakes,$(HANDSHAKE_CELLS) $(HANDSHAKE_RTL) rtl/cfg_sync.sv tb/cfg_sync_tb.sv $(FUNC_SDC))
	@test -n "$(HANDSHAKE_CORE)" || { echo "check_handshakes: FAIL no core_clk period in $(FUNC_SDC)"; exit 1; }
	@mkdir -p $(HANDSHAKE_DIR)
	@if $(call handshake_main,rtl/cfg_sync.sv,$(HANDSHAKE_DIR)/design) && $(call handshake_drawn,$(HANDSHAKE_DIR)/design); then \
	    grep -h '^check_handshakes: ' $(HANDSHAKE_DIR)/design.log; \
	    echo "check_handshakes: PASS from drawn registers, seeds $(HANDSHAKE_SEEDS)"; \
	else \
	    $(call show_failure,check_handshakes,$(HANDSHAKE_DIR)/design.log); echo "check_handshakes: FAIL on rtl/cfg_sync.sv"; exit 1; \
	fi

# Bad cases, main runs four at a time
	@for case in tests/cases/handshake_*.sed; do \
	    name=$$(basename $$case .sed); \
	    sed -f $$case rtl/cfg_sync.sv > $(HANDSHAKE_DIR)/$$name.sv; \
	    if cmp -s rtl/cfg_sync.sv $(HANDSHAKE_DIR)/$$name.sv; then echo "check_handshakes: $$name changes nothing"; exit 1; fi; \
	    rm -f $(HANDSHAKE_DIR)/$$name.passed; \
	done
	@count=0; \
	for case in tests/cases/handshake_*.sed; do \
	    name=$$(basename $$case .sed); \
	    { $(call handshake_main,$(HANDSHAKE_DIR)/$$name.sv,$(HANDSHAKE_DIR)/$$name) && touch $(HANDSHAKE_DIR)/$$name.passed; } & \
	    count=$$((count + 1)); \
	    [ $$((count % $(HANDSHAKE_JOBS))) -ne 0 ] || wait; \
	done; \
	wait
	@for case in tests/cases/handshake_*.sed; do \
	    name=$$(basename $$case .sed); \
	    if [ -e $(HANDSHAKE_DIR)/$$name.passed ] && $(call handshake_drawn,$(HANDSHAKE_DIR)/$$name); then \
	        echo "check_handshakes: $$name was accepted"; exit 1; \
	    fi; \
	    grep -q '^check_handshakes: FAIL' $(HANDSHAKE_DIR)/$$name.log \
	        || { echo "check_handshakes: $$name did not run"; tail -5 $(HANDSHAKE_DIR)/$$name.log; exit 1; }; \
	    failed=$$(grep '^check_handshakes: FAIL by check' $(HANDSHAKE_DIR)/$$name.log | tail -1 | sed 's/^check_handshakes: FAIL //'); \
	    sed -n 's/^# Rejected by //p' $$case | while read -r group; do \
	        letters=$$(echo "$$group" | grep -o '([a-z])' | tr -d '()\n'); \
	        echo " $$failed" | grep -q " [$$letters]:" \
	            || { echo "check_handshakes: $$name was not rejected by $$group ($$failed)"; exit 1; }; \
	    done || exit 1; \
	    echo "check_handshakes: $$name rejected: $$(grep -m1 '^check_handshakes: FAIL' $(HANDSHAKE_DIR)/$$name.log | sed 's/^check_handshakes: FAIL //'); $$failed"; \
	done

.PHONY: check-handshakes

# ------------------------------------------------------------------------------
#  IR drop at the clock-tree cells, maps of each rail, peak-load figures
# ------------------------------------------------------------------------------
FINAL_DB ?= $(BUILD_DIR)/6_final.odb
IR_DIR   ?= $(SIGNOFF_OUT)/ir
MAP_DIR  ?= $(BUILD_DIR)/ir_maps

# $(call clock_ir_run,CASE,LOG)
clock_ir_run = CHECK_DB=$(FINAL_DB) IR_DIR=$(IR_DIR) CHECK_CASE=$(1) $(PNR_RUN) scripts/clock_ir.tcl > $(2) 2>&1 \
               && grep -q '^check_clock_ir: PASS' $(2)

check-clock-ir:
	@$(call need,check_clock_ir,$(FINAL_DB) $(IR_DIR)/VDD.voltage.csv $(IR_DIR)/VSS.voltage.csv)
	@mkdir -p $(CHECK_DIR)
	@if $(call clock_ir_run,,$(CHECK_DIR)/clock_ir.log); then \
	    grep -h '^check_clock_ir: PASS' $(CHECK_DIR)/clock_ir.log; \
	else \
	    $(call show_failure,check_clock_ir,$(CHECK_DIR)/clock_ir.log); exit 1; \
	fi
	@for case in tests/cases/clock_ir_*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    if $(call clock_ir_run,$$case,$(CHECK_DIR)/$$name.log); then \
	        echo "check_clock_ir: $$name was accepted"; exit 1; \
	    fi; \
	    grep -q '^check_clock_ir: FAIL' $(CHECK_DIR)/$$name.log \
	        || { echo "check_clock_ir: $$name did not run"; tail -5 $(CHECK_DIR)/$$name.log; exit 1; }; \
	    echo "check_clock_ir: $$name rejected: $$(grep -m1 '^check_clock_ir: FAIL' $(CHECK_DIR)/$$name.log | sed 's/^check_clock_ir: FAIL //')"; \
	done

# The maps name the run that made the voltages when MAP_RUN is given, and the
# copies in doc/ must name it.
MAP_DEF   ?= $(BUILD_DIR)/final.def
MAP_LEF   := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(SRAM_MASTER).lef
MAP_FILES := $(foreach rail,VDD VSS,$(IR_DIR)/$(rail).voltage.csv $(IR_DIR)/$(rail).current.csv)
MAP_RUN   ?=

ir-maps:
	@$(call need,ir_maps,$(MAP_FILES) $(MAP_DEF) $(MAP_LEF))
	$(PYTHON_EXE) scripts/ir_maps.py --ir $(IR_DIR) --def $(MAP_DEF) --lef $(MAP_LEF) --label "$(MAP_RUN)" --design $(DESIGN) \
	    --output $(MAP_DIR)

ir-maps-doc: ir-maps
	@test -n "$(MAP_RUN)" || { echo "ir_maps: FAIL give the run that made the voltages, as MAP_RUN"; exit 1; }
	mkdir -p doc/figures
	cp $(MAP_DIR)/ir_VDD.png $(MAP_DIR)/ir_VSS.png doc/figures/

# Window, pin annotation, bank datapath activity and power by group of the
# sign-off command's peak-load run
peak-figures:
	@$(call need,peak_figures,$(SIGNOFF_OUT)/report.json $(SIGNOFF_OUT)/activity/activity.tcl \
	    $(SIGNOFF_OUT)/power/power.log $(SIGNOFF_OUT)/power/instances.tsv $(SIGNOFF))
	@$(PYTHON_EXE) scripts/peak_figures.py --signoff $(SIGNOFF_OUT) --config $(SIGNOFF) --prefix "$(INSTANCE_PREFIX)"
	@mkdir -p $(CHECK_DIR)
	@for case in tests/cases/prefix_*.txt; do \
	    name=$$(basename $$case .txt); \
	    if $(PYTHON_EXE) scripts/peak_figures.py --signoff $(SIGNOFF_OUT) --config $(SIGNOFF) \
	           --prefix "$(call case_prefix,$$case)" > $(CHECK_DIR)/peak_figures_$$name.log 2>&1; then \
	        echo "peak_figures: $$name was accepted"; exit 1; \
	    fi; \
	    grep -q '^peak_figures: FAIL no ' $(CHECK_DIR)/peak_figures_$$name.log \
	        || { echo "peak_figures: $$name did not run"; tail -3 $(CHECK_DIR)/peak_figures_$$name.log; exit 1; }; \
	    echo "peak_figures: $$name rejected: $$(sed -n 's/^peak_figures: FAIL //p' $(CHECK_DIR)/peak_figures_$$name.log)"; \
	done

# ------------------------------------------------------------------------------
#  Power of each mode and run against the peak load
# ------------------------------------------------------------------------------
# Windows come from an RTL run of the bench, which prints where each starts,
# and are then dumped from the same runs on the routed netlist. Each window
# spans the whole operation: 4,800 cycles of the peak load (the run's own
# window), the clear, the frame scan and the BIST (1,536, 6,144 and 15,360
# cycles at 1,024 bins, twice as many at 2,048). The random and saturate runs get a window as long as the
# peak load's, where they take the most events, and the release 2.0 peak load
# (low_counts) its own window. The peak load leaves all but eight bins of each
# histogram empty, so the first frame scan of the random run, over noise in
# every bin, is taken as well.
#
# The workload run builds its counts up over 3.1 million cycles, which would
# take the simulator about half an hour on the netlist. Its runs here take
# +preloaded, and scripts/count_preload.sv writes the built-up counts into the
# macro arrays instead. The sign-off command runs the whole build-up.
POWER_NETLIST ?= $(BUILD_DIR)/final.v
POWER_DEF     ?= $(BUILD_DIR)/final.def
POWER_DIR     := $(CHECK_DIR)/power
POWER_LIB     := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
POWER_SPEF    ?= $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
POWER_MODES   := peak low_counts scan scan_random clear bist random saturate
# The bench runs at the core period of the level's design file, as the sign-off
# command runs it. A level whose design file is not yet written has no power checks.
CORE_NS       := $(shell sed -n 's/.*"period_ns": *\([0-9.]*\).*/\1/p' $(wildcard $(DESIGN_JSON)) /dev/null | head -1)
ifeq ($(CORE_NS)$(if $(wildcard $(DESIGN_JSON)),,missing),)
$(error $(DESIGN_JSON) gives no core period)
endif
BENCH_PERIOD  := +period_ns=$(CORE_NS)
BENCH_FILES   := $(filter-out +%,$(shell sed -e "s,//.*,," tb/files.f 2>/dev/null))

# $(call power_dump,MODE,TEST,FROM_NS,CYCLES)
power_dump = to=$$(echo "$(3) + $(4) * $(CORE_NS)" | bc); \
             timeout $(SIM_LIMIT) $(call sim_run,power_dump,$(POWER_DIR)/netlist.f) $(BENCH_PERIOD) +test=$(2) \
                 +dump_from_ns=$(3) +dump_to_ns=$$to +dump_file=$(POWER_DIR)/$(1).vcd > $(POWER_DIR)/$(1).log 2>&1 \
             && grep -q '^power_dump: ' $(POWER_DIR)/$(1).log \
             && $(PYTHON_EXE) scripts/macro_energy.py --liberty $(POWER_LIB) --cell $(SRAM_MASTER) \
                 --vcd $(POWER_DIR)/$(1).vcd > $(POWER_DIR)/$(1).macro \
             || { echo "check_modes_power: FAIL the $(1) window did not run"; tail -3 $(POWER_DIR)/$(1).log $(POWER_DIR)/$(1).macro; exit 1; }

# The windows are priced in OpenROAD, the timer that prices the peak load at
# sign-off, so that every window and the peak load are priced alike.
# $(call power_run,CASE,LOG)
power_run = POWER_DEF=$(POWER_DEF) POWER_DIR=$(POWER_DIR) POWER_MODES="$(POWER_MODES)" POWER_SPEF=$(POWER_SPEF) \
            POWER_SCOPE=power_dump/bench/dut SDC_FILE=$(FUNC_SDC) CHECK_CASE=$(1) \
            openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/mode_power.tcl > $(2) 2>&1 \
            && grep -q '^check_modes_power: PASS' $(2)

# Windows above the peak load in a log, as its FAIL line names them
power_over = sed -n 's/^check_modes_power: FAIL \(.*\) above the peak load[^;]*;.*/\1/p' $(1)

check-modes-power:
	@$(call need,check_modes_power,$(POWER_DEF) $(POWER_NETLIST) $(POWER_LIB) $(POWER_SPEF) $(SYNTH_RTL) $(BENCH_FILES))
	@test $(POWER_SPEF) -nt $(POWER_DEF) || { echo "check_modes_power: FAIL $(POWER_SPEF) is older than the layout"; exit 1; }
	@mkdir -p $(POWER_DIR)
	@printf '%s\n' $(SIM_DEFINES) $(SIM_CELLS) $(SYNTH_RTL) > $(POWER_DIR)/rtl.f
	@sed -e 's,//.*,,' tb/files.f >> $(POWER_DIR)/rtl.f
	@printf '%s\n' scripts/count_preload.sv scripts/power_marks.sv >> $(POWER_DIR)/rtl.f
	@# The marks name units under the level's prefix, and a bad prefix must
	@# leave the run unbuilt, naming the unit that it cannot find
	@for case in tests/cases/prefix_*.txt; do \
	    name=$$(basename $$case .txt); \
	    core=dut.$$(echo "$(call case_prefix,$$case)" | sed 's/\.$$//'); \
	    sed "s/^+define+LEVEL_CORE=.*/+define+LEVEL_CORE=$$core/" $(POWER_DIR)/rtl.f > $(POWER_DIR)/$$name.f; \
	    if timeout $(SIM_LIMIT) $(call sim_run,power_marks,$(POWER_DIR)/$$name.f) $(BENCH_PERIOD) +test=bist \
	           > $(POWER_DIR)/$$name.log 2>&1; then \
	        echo "check_modes_power: $$name was accepted"; exit 1; \
	    fi; \
	    grep -q "$${core#dut.}" $(POWER_DIR)/$$name.log \
	        || { echo "check_modes_power: $$name did not run"; tail -3 $(POWER_DIR)/$$name.log; exit 1; }; \
	    echo "check_modes_power: $$name rejected: $$(grep -m1 "$${core#dut.}" $(POWER_DIR)/$$name.log | cut -c1-160)"; \
	done
	@printf '%s\n' $(SIM_DEFINES) $(SIM_CELLS) $(POWER_NETLIST) > $(POWER_DIR)/netlist.f
	@sed -e 's,//.*,,' tb/files.f >> $(POWER_DIR)/netlist.f
	@printf '%s\n' scripts/count_preload.sv scripts/power_dump.sv >> $(POWER_DIR)/netlist.f
	@# The RTL's own assertions may fire in the first edges, before reset has
	@# acted, so these runs are judged by the bench's verdict and the marks.
	@marks() { timeout $(SIM_LIMIT) $(call sim_run,power_marks,$(POWER_DIR)/rtl.f) $(BENCH_PERIOD) +test=$$1 $$2 > $(POWER_DIR)/marks_$$1.log 2>&1; \
	           grep -q '^BENCH PASS' $(POWER_DIR)/marks_$$1.log \
	               || { echo "check_modes_power: FAIL the RTL run $$1 did not pass"; tail -5 $(POWER_DIR)/marks_$$1.log; exit 1; }; }; \
	mark() { value=$$(sed -n "s/^$$2 $$3 //p" $(POWER_DIR)/marks_$$1.log | head -1); \
	         test -n "$$value" || { echo "check_modes_power: FAIL no $$3 in the $$1 run" >&2; exit 1; }; echo $$value; }; \
	marks workload +preloaded && marks low_counts && marks bist || exit 1; \
	peak=$$(mark workload FIGURE power_from_ns) && peak_end=$$(mark workload FIGURE power_to_ns) \
	    && low=$$(mark low_counts FIGURE power_from_ns) \
	    && scan=$$(mark workload MARK scan_ns) && clear=$$(mark workload MARK clear_ns) \
	    && bist=$$(mark bist MARK bist_ns) || exit 1; \
	peak_cycles=$$(echo "($$peak_end - $$peak) / $(CORE_NS)" | bc); \
	for test in random saturate; do \
	    marks $$test +busy_cycles=$$peak_cycles || exit 1; \
	    echo "check_modes_power: $$test window from $$(mark $$test MARK busy_ns) ns," \
	         "$$(mark $$test MARK busy_events) events in $$peak_cycles cycles"; \
	done; \
	random=$$(mark random MARK busy_ns) && saturate=$$(mark saturate MARK busy_ns) \
	    && scan_random=$$(mark random MARK scan_ns) || exit 1; \
	$(call power_dump,peak,workload +preloaded,$$peak,$$peak_cycles); \
	$(call power_dump,low_counts,low_counts,$$low,$$peak_cycles); \
	$(call power_dump,scan,workload +preloaded,$$scan,$(SCAN_CYCLES)); \
	$(call power_dump,scan_random,random,$$scan_random,$(SCAN_CYCLES)); \
	$(call power_dump,clear,workload +preloaded,$$clear,$(CLEAR_CYCLES)); \
	$(call power_dump,bist,bist,$$bist,$(BIST_CYCLES)); \
	$(call power_dump,random,random,$$random,$$peak_cycles); \
	$(call power_dump,saturate,saturate,$$saturate,$$peak_cycles)
	@# Each bad case edits the peak-load dump, and the count must refuse it
	@for case in tests/cases/macro_energy_*.sed; do \
	    name=$$(basename $$case .sed); \
	    sed -f $$case $(POWER_DIR)/peak.vcd > $(POWER_DIR)/$$name.vcd; \
	    test $$(stat -c %s $(POWER_DIR)/$$name.vcd) -lt $$(stat -c %s $(POWER_DIR)/peak.vcd) \
	        || { echo "check_modes_power: $$name changes nothing"; exit 1; }; \
	    if $(PYTHON_EXE) scripts/macro_energy.py --liberty $(POWER_LIB) --cell $(SRAM_MASTER) \
	           --vcd $(POWER_DIR)/$$name.vcd > $(POWER_DIR)/$$name.macro; then \
	        echo "check_modes_power: $$name was accepted"; exit 1; \
	    fi; \
	    grep -q '^macro_energy: FAIL' $(POWER_DIR)/$$name.macro \
	        || { echo "check_modes_power: $$name did not run"; tail -3 $(POWER_DIR)/$$name.macro; exit 1; }; \
	    echo "check_modes_power: $$name rejected: $$(sed -n 's/^macro_energy: FAIL //p' $(POWER_DIR)/$$name.macro | cut -c1-160)"; \
	    rm -f $(POWER_DIR)/$$name.vcd; \
	done
	@# A window above the peak load fails the check, and the bad cases are
	@# still run. Each must then add a window of its own to those above.
	@status=0; \
	if $(call power_run,,$(POWER_DIR)/power.log); then \
	    grep -h '^check_modes_power: ' $(POWER_DIR)/power.log; \
	elif test -n "$$($(call power_over,$(POWER_DIR)/power.log))"; then \
	    grep -h '^check_modes_power: ' $(POWER_DIR)/power.log; status=1; \
	else \
	    $(call show_failure,check_modes_power,$(POWER_DIR)/power.log); exit 1; \
	fi; \
	measured=$$($(call power_over,$(POWER_DIR)/power.log)); \
	for case in tests/cases/modes_power_*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    if $(call power_run,$$case,$(POWER_DIR)/$$name.log); then \
	        echo "check_modes_power: $$name was accepted"; exit 1; \
	    fi; \
	    over=$$($(call power_over,$(POWER_DIR)/$$name.log)); \
	    test -n "$$over" || { echo "check_modes_power: $$name did not run"; tail -5 $(POWER_DIR)/$$name.log; exit 1; }; \
	    test "$$over" != "$$measured" || { echo "check_modes_power: $$name puts no other window above the peak load"; exit 1; }; \
	    echo "check_modes_power: $$name rejected: $$(grep -m1 '^check_modes_power: FAIL' $(POWER_DIR)/$$name.log | sed 's/^check_modes_power: FAIL //')"; \
	done; \
	exit $$status

.PHONY: check-clock-ir ir-maps ir-maps-doc peak-figures check-modes-power

# ------------------------------------------------------------------------------
#  IR drop at the load of the clear and the BIST
# ------------------------------------------------------------------------------
# The clear and the BIST run two SRAMs at a time at about seven times their
# peak-load power. The sign-off command adds one figure to every SRAM and
# cannot load them so. Each window that check-modes-power dumped is priced
# once by the timer, then both rails are solved for every pass of its SRAMs,
# each SRAM at its counted figure. The peak window is priced as the command
# prices it, to set the solve beside the command's own.
WINDOW_DIR     := $(CHECK_DIR)/window_ir
WINDOW_MODES   := peak clear bist
WINDOW_INPUTS  := $(POWER_DEF) $(POWER_SPEF) $(POWER_LIB) $(FUNC_SDC) $(SIGNOFF) \
                  $(foreach mode,$(WINDOW_MODES),$(POWER_DIR)/$(mode).vcd)
MACRO_EXTRA_MW  = $(shell sed -n 's/^macro_mw\.$(SRAM_MASTER) *= *\([0-9.]*\).*/\1/p' $(SIGNOFF))

# $(call window_ir_run,CASE,LOG,VOLTAGE_DIR)
window_ir_run = mkdir -p $(3) \
                && WINDOW_DEF=$(POWER_DEF) WINDOW_DIR=$(WINDOW_DIR) WINDOW_MODES="$(WINDOW_MODES)" VOLTAGE_DIR=$(3) \
                   MACRO_EXTRA_MW=$(MACRO_EXTRA_MW) CHECK_CASE=$(1) \
                   openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/window_ir.tcl > $(2) 2>&1 \
                && grep -q '^check_window_ir: PASS' $(2)

check-window-ir:
	@$(call need,check_window_ir,$(WINDOW_INPUTS))
	@for file in $(POWER_SPEF) $(foreach mode,$(WINDOW_MODES),$(POWER_DIR)/$(mode).vcd); do \
	    test $$file -nt $(POWER_DEF) || { echo "check_window_ir: FAIL $$file is older than the layout"; exit 1; }; \
	done
	@test -n "$(MACRO_EXTRA_MW)" \
	    || { echo "check_window_ir: FAIL $(SIGNOFF) adds no power to $(SRAM_MASTER)"; exit 1; }
	@mkdir -p $(WINDOW_DIR)
	@for mode in $(WINDOW_MODES); do \
	    $(PYTHON_EXE) scripts/macro_energy.py --liberty $(POWER_LIB) --cell $(SRAM_MASTER) \
	        --vcd $(POWER_DIR)/$$mode.vcd --each > $(WINDOW_DIR)/$$mode.macros \
	        || { cat $(WINDOW_DIR)/$$mode.macros; echo "check_window_ir: FAIL the SRAMs of $$mode were not counted"; exit 1; }; \
	done
	@rm -f $(foreach mode,$(WINDOW_MODES),$(WINDOW_DIR)/$(mode).power)
	@WINDOW_DEF=$(POWER_DEF) WINDOW_SPEF=$(POWER_SPEF) WINDOW_MODES="$(WINDOW_MODES)" WINDOW_DIR=$(WINDOW_DIR) \
	    POWER_DIR=$(POWER_DIR) POWER_SCOPE=power_dump/bench/dut SDC_FILE=$(FUNC_SDC) \
	    openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/window_power.tcl > $(WINDOW_DIR)/power.log 2>&1 \
	    && test $$(grep -c '^check_window_ir: .* priced, ' $(WINDOW_DIR)/power.log) -eq $(words $(WINDOW_MODES)) \
	    || { $(call show_failure,check_window_ir,$(WINDOW_DIR)/power.log); \
	         echo "check_window_ir: FAIL the windows were not priced"; exit 1; }
	@grep -h '^check_window_ir: ' $(WINDOW_DIR)/power.log
	@# A window over its limits fails the check, and the bad cases are still
	@# run. Each must then fail for a reason of its own. The verdict of the
	@# design comes last.
	@status=0; \
	if $(call window_ir_run,,$(WINDOW_DIR)/window_ir.log,$(WINDOW_DIR)/voltages); then \
	    grep -h '^check_window_ir: ' $(WINDOW_DIR)/window_ir.log | grep -v '^check_window_ir: PASS '; \
	elif grep -q '^check_window_ir: FAIL .*, over ' $(WINDOW_DIR)/window_ir.log; then \
	    grep -h '^check_window_ir: ' $(WINDOW_DIR)/window_ir.log | grep -v '^check_window_ir: FAIL '; status=1; \
	else \
	    $(call show_failure,check_window_ir,$(WINDOW_DIR)/window_ir.log); exit 1; \
	fi; \
	measured=$$(grep -h '^check_window_ir: FAIL' $(WINDOW_DIR)/window_ir.log); \
	for case in tests/cases/window_ir_*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    if $(call window_ir_run,$$case,$(WINDOW_DIR)/$$name.log,$(WINDOW_DIR)/$$name); then \
	        echo "check_window_ir: $$name was accepted"; exit 1; \
	    fi; \
	    reason=$$(grep -m1 '^check_window_ir: FAIL' $(WINDOW_DIR)/$$name.log); \
	    test -n "$$reason" || { echo "check_window_ir: $$name did not run"; tail -5 $(WINDOW_DIR)/$$name.log; exit 1; }; \
	    test "$$reason" != "$$measured" || { echo "check_window_ir: $$name fails only as the design does"; exit 1; }; \
	    echo "check_window_ir: $$name rejected: $$(echo "$$reason" | sed 's/^check_window_ir: FAIL //')"; \
	done; \
	grep -h '^check_window_ir: \(PASS\|FAIL\) ' $(WINDOW_DIR)/window_ir.log; \
	exit $$status

.PHONY: check-window-ir

# ------------------------------------------------------------------------------
#  Peak load on counts that toggle every bit
# ------------------------------------------------------------------------------
# The workload run builds word A of every bank up to 65,535 before its window.
# It runs on the RTL with the whole build-up, and on the final netlist with
# the built-up counts loaded into the arrays instead (+preloaded), since the
# netlist would take hours over the 3.1 million cycles. scripts/count_preload.sv
# loads the arrays and reads all twelve back against the bench's model after
# the window. Both runs must pass, and in both windows every bit of every
# count must toggle on the macro pins and in the count registers of every
# bank. Each bad case edits the bench and must be rejected by the toggle
# count or the read-back. Pricing the window is left to check-modes-power.
DEEP_DIR     := $(CHECK_DIR)/deep_counts
DEEP_NETLIST ?= $(BUILD_DIR)/final.v
DEEP_HOOKS   := scripts/count_preload.sv scripts/window_dump.sv
DEEP_BENCH   := $(filter-out +%,$(BENCH_FILES))
DEEP_OWN     := $(filter tb/%,$(DEEP_BENCH))
DEEP_EDITED  := $(wildcard tb/*.sv tb/*.svh)

# At 2,048 bins the kept count has a gate of its own and loads only in a
# same-word cycle, which the window, alternating two words in every bank, never
# has. It is reported but not held to the rule there.
DEEP_GATED   := $(if $(filter 2048,$(LEVEL_BINS)),--gated forward_count)

# $(call deep_run,DESIGN_FILES,BENCH_FILES,INCLUDE_DIR,STEM,PLUSARGS)
deep_run = rm -f $(4).vcd $(4).toggles \
           && printf '%s\n' $(SIM_DEFINES) $(SIM_CELLS) $(1) +incdir+$(3) $(2) $(DEEP_HOOKS) > $(4).f \
           && timeout $(SIM_LIMIT) $(call sim_run,window_dump,$(4).f) $(BENCH_PERIOD) +test=workload $(5) +dump_file=$(4).vcd > $(4).log 2>&1; \
           grep -q '^BENCH PASS' $(4).log && grep -q '^count_preload: 12 arrays compared' $(4).log \
           && grep -q '^window_dump: to ' $(4).log \
           && $(PYTHON_EXE) scripts/count_toggles.py --vcd $(4).vcd --period-ns $(CORE_NS) $(DEEP_GATED) > $(4).toggles

# The run's own lines, then its first errors, else its tail: $(call deep_failure,STEM)
deep_failure = { grep -h '^FIGURE power\|^count_preload: \|^window_dump: \|^BENCH' $(1).log; \
                 grep -h 'Error\|error' $(1).log | head -4; cat $(1).toggles 2>/dev/null; } | grep . || tail -8 $(1).log

check-deep-counts:
	@$(call need,check_deep_counts,$(DEEP_NETLIST) $(SIM_CELLS) $(SYNTH_RTL) $(DEEP_BENCH) $(DEEP_HOOKS))
	@mkdir -p $(DEEP_DIR)

	@# Whole build-up on the RTL, preloaded arrays on the netlist
	@$(call deep_run,$(SYNTH_RTL),$(DEEP_BENCH),tb,$(DEEP_DIR)/rtl,) \
	    || { $(call deep_failure,$(DEEP_DIR)/rtl); echo "check_deep_counts: FAIL the run on the RTL"; exit 1; }
	@$(call deep_run,$(DEEP_NETLIST),$(DEEP_BENCH),tb,$(DEEP_DIR)/netlist,+preloaded) \
	    || { $(call deep_failure,$(DEEP_DIR)/netlist); echo "check_deep_counts: FAIL the run on $(DEEP_NETLIST)"; exit 1; }
	@for run in rtl netlist; do \
	    echo "check_deep_counts: $$run: $$(grep -h '^count_preload: ' $(DEEP_DIR)/$$run.log)," \
	         "window $$(sed -n 's/^FIGURE power_from_ns //p' $(DEEP_DIR)/$$run.log) to" \
	         "$$(sed -n 's/^FIGURE power_to_ns //p' $(DEEP_DIR)/$$run.log) ns," \
	         "$$(sed -n 's/^FIGURE events_per_kcycle //p' $(DEEP_DIR)/$$run.log) events per 1,000 cycles"; \
	    sed -n "s/^count_toggles: \(.*\)(\(.*\)), \(upper\|lower\) bits/check_deep_counts: $$run: \2, \3 bits/p" \
	        $(DEEP_DIR)/$$run.toggles; \
	done

	@# Each bad case edits the bench. It must run, and then either fail the
	@# toggle count or have an array unlike the model.
	@for case in tests/cases/deep_counts_*.sed; do \
	    name=$$(basename $$case .sed); \
	    work=$(DEEP_DIR)/$$name; \
	    rm -rf $$work && mkdir -p $$work; \
	    changed=0; \
	    for file in $(DEEP_EDITED); do \
	        sed -f $$case $$file > $$work/$$(basename $$file); \
	        cmp -s $$file $$work/$$(basename $$file) || changed=1; \
	    done; \
	    test $$changed -eq 1 || { echo "check_deep_counts: $$name changes nothing"; exit 1; }; \
	    bench="$(filter-out $(DEEP_OWN),$(DEEP_BENCH)) $(addprefix $$work/,$(notdir $(DEEP_OWN)))"; \
	    if $(call deep_run,$(DEEP_NETLIST),$$bench,$$work,$$work/run,+preloaded); then \
	        echo "check_deep_counts: $$name was accepted"; exit 1; \
	    fi; \
	    reason=$$(grep -h -m1 '^count_toggles: FAIL' $$work/run.toggles 2>/dev/null | sed 's/^count_toggles: FAIL //'); \
	    test -n "$$reason" || reason=$$(grep -h -m1 -o 'count_preload: bank .*' $$work/run.log); \
	    test -n "$$reason" || { $(call deep_failure,$$work/run); echo "check_deep_counts: $$name did not run"; exit 1; }; \
	    echo "check_deep_counts: $$name rejected: $$(echo "$$reason" | cut -c1-160)"; \
	done
	@echo "check_deep_counts: PASS every pin of every count toggles in the workload window, on the RTL and on $(DEEP_NETLIST)$(if $(DEEP_GATED), but the gated kept count)"

.PHONY: check-deep-counts

# ------------------------------------------------------------------------------
#  Hand-off views read back against the routed block
# ------------------------------------------------------------------------------
# The block's own port timing is taken once a corner from the routed database
# with sign-off's parasitics. Each set of views is then timed alone in a top of
# its own and compared with it, and its LEF with the final DEF. Every case under
# tests/cases/ spoils a copy of the views and must be rejected.
HANDOFF_CHECK_DIR := $(CHECK_DIR)/handoff
HANDOFF_VIEWS     := $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib

# $(call handoff_run,VIEWS_DIR,WORK_DIR)
handoff_run = for corner in slow fast; do \
                  rm -f $(2)/view_$$corner.txt; \
                  VIEW_LEF=$(1)/$(DESIGN).lef VIEW_LIBERTY=$(1)/$(DESIGN)_$$corner.lib SDC_FILE=$(VIEWS_SDC) \
                      FIGURES_FILE=$(2)/view_$$corner.txt openroad -no_init -no_splash -exit flow/handoff_timing.tcl \
                      > $(2)/view_$$corner.log 2>&1; \
              done; \
              $(PYTHON_EXE) scripts/handoff_check.py --design $(DESIGN) --lef $(1)/$(DESIGN).lef --def $(HANDOFF_BUILD)/final.def \
                  --liberty slow=$(1)/$(DESIGN)_slow.lib --liberty fast=$(1)/$(DESIGN)_fast.lib \
                  --block slow=$(HANDOFF_CHECK_DIR)/block_slow.txt --block fast=$(HANDOFF_CHECK_DIR)/block_fast.txt \
                  --view slow=$(2)/view_slow.txt --view fast=$(2)/view_fast.txt > $(2)/check.log 2>&1 \
              && grep -q '^check_handoff: PASS' $(2)/check.log

check-handoff:
	@$(call need,check_handoff,$(FINAL_DB) $(HANDOFF_BUILD)/final.def $(VIEWS_SDC) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)))
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@for corner in slow fast; do \
	    rm -f $(HANDOFF_CHECK_DIR)/block_$$corner.txt; \
	    spef=$$(ls $(SIGNOFF_OUT)/parasitics/$${corner}_*.spef) || exit 1; \
	    INPUT_DB=$(FINAL_DB) CORNERS=$$corner CLOCK_TREE_BUILT=1 SDC_FILE=$(VIEWS_SDC) SPEF_FILE=$$spef \
	        FIGURES_FILE=$(HANDOFF_CHECK_DIR)/block_$$corner.txt $(PNR_RUN) flow/handoff_timing.tcl \
	        > $(HANDOFF_CHECK_DIR)/block_$$corner.log 2>&1 \
	        || { $(call show_failure,handoff_timing,$(HANDOFF_CHECK_DIR)/block_$$corner.log); \
	             echo "check_handoff: FAIL the block's $$corner timing did not run"; exit 1; }; \
	done
	@if $(call handoff_run,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR)); then \
	    grep -h '^check_handoff: ' $(HANDOFF_CHECK_DIR)/check.log; \
	else \
	    $(call show_failure,check_handoff,$(HANDOFF_CHECK_DIR)/check.log); exit 1; \
	fi
	@for case in tests/cases/handoff_*.sh; do \
	    name=$$(basename $$case .sh); \
	    work=$(HANDOFF_CHECK_DIR)/$$name; \
	    rm -rf $$work && mkdir -p $$work && cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $$work/; \
	    (cd $$work && DESIGN=$(DESIGN) sh $(CURDIR)/$$case) || { echo "check_handoff: $$name did not apply"; exit 1; }; \
	    same=0; \
	    for view in $(HANDOFF_VIEWS); do cmp -s $(HANDOFF_DIR)/$$view $$work/$$view && same=$$((same + 1)); done; \
	    if [ $$same -eq $(words $(HANDOFF_VIEWS)) ]; then echo "check_handoff: $$name changes nothing"; exit 1; fi; \
	    if $(call handoff_run,$$work,$$work); then \
	        echo "check_handoff: $$name was accepted"; exit 1; \
	    fi; \
	    grep -q '^check_handoff: FAIL' $$work/check.log \
	        || { echo "check_handoff: $$name did not run"; tail -5 $$work/check.log; exit 1; }; \
	    echo "check_handoff: $$name rejected: $$(grep -m1 '^check_handoff: FAIL' $$work/check.log | sed 's/^check_handoff: FAIL //')"; \
	done

.PHONY: check-handoff

# ------------------------------------------------------------------------------
#  Scan address without reset, a mutant that no port shows
# ------------------------------------------------------------------------------
# scan_seq is proved against its copy whose scan address has no reset: every
# other register and output agrees, and so does the address whenever a bank
# samples it. The depth reaches a scan read-ahead after reset. Both proofs of
# this file run at the bin count of each level, whichever level is built, and
# every bad case must be rejected at each.
PROOF_DIR  := $(CHECK_DIR)/proofs
PROOF_BINS := 1024 2048

# $(call scan_addr_proof,SCAN_SEQ_SOURCE,DIR,BINS)
scan_addr_proof = rm -rf $(2) && mkdir -p $(2) \
                  && cp rtl/serow_pkg.sv rtl/clock_gate.sv scripts/scan_addr_miter.sv scripts/scan_addr.sby $(2)/ \
                  && cp $(1) $(2)/scan_seq.sv \
                  && sed -f scripts/scan_addr_unreset.sed $(1) > $(2)/scan_seq_unreset.sv \
                  && test $$(grep -c 'scan_addr_lane <=' $(2)/scan_seq_unreset.sv) -eq 1 \
                  && (cd $(2) && timeout $(SIM_LIMIT) sby -f scan_addr.sby bins$(3) > sby.log 2>&1; true)

prove-scan-addr:
	@$(call need,prove_scan_addr,rtl/scan_seq.sv scripts/scan_addr_miter.sv scripts/scan_addr.sby)
	@for bins in $(PROOF_BINS); do \
	    $(call scan_addr_proof,rtl/scan_seq.sv,$(PROOF_DIR)/scan_addr_$$bins,$$bins) \
	        || { echo "prove_scan_addr: FAIL the unreset copy could not be made"; exit 1; }; \
	    grep -q 'DONE (PASS' $(PROOF_DIR)/scan_addr_$$bins/sby.log \
	        || { tail -8 $(PROOF_DIR)/scan_addr_$$bins/sby.log; echo "prove_scan_addr: FAIL on rtl/scan_seq.sv at $$bins bins"; exit 1; }; \
	    echo "prove_scan_addr: PASS at $$bins bins, $$(grep -o 'successful proof.*' $(PROOF_DIR)/scan_addr_$$bins/sby.log)"; \
	done
	@for case in tests/cases/proof_scan_addr_*.sed; do \
	    name=$$(basename $$case .sed); \
	    sed -f $$case rtl/scan_seq.sv > $(PROOF_DIR)/$$name.sv; \
	    if cmp -s rtl/scan_seq.sv $(PROOF_DIR)/$$name.sv; then echo "prove_scan_addr: $$name changes nothing"; exit 1; fi; \
	    for bins in $(PROOF_BINS); do \
	        work=$(PROOF_DIR)/$${name}_$$bins; \
	        $(call scan_addr_proof,$(PROOF_DIR)/$$name.sv,$$work,$$bins) \
	            || { echo "prove_scan_addr: $$name did not run at $$bins bins"; exit 1; }; \
	        if grep -q 'DONE (PASS' $$work/sby.log; then echo "prove_scan_addr: $$name was accepted at $$bins bins"; exit 1; fi; \
	        grep -q 'DONE (FAIL' $$work/sby.log \
	            || { echo "prove_scan_addr: $$name did not run at $$bins bins"; tail -5 $$work/sby.log; exit 1; }; \
	        echo "prove_scan_addr: $$name rejected at $$bins bins: $$(grep -m1 'failed assertion' $$work/sby.log | sed 's/^.*failed assertion //')"; \
	    done; \
	done

.PHONY: prove-scan-addr

# ------------------------------------------------------------------------------
#  Bank datapath clock gates against the ungated bank
# ------------------------------------------------------------------------------
# hist_bank is proved against its copy with every datapath register back on the
# event clock, the kept count included. Outputs and macro pins agree in every
# cycle from reset, with the macro read data left free. The kept count has a
# gate of its own at 2,048 bins only, so a case may name the bin counts at which
# it applies (a line "# Bin counts: 2048"), and runs at both otherwise.

# $(call bank_gating_proof,HIST_BANK_SOURCE,DIR,BINS)
bank_gating_proof = rm -rf $(2) && mkdir -p $(2) \
                    && cp rtl/serow_pkg.sv rtl/clock_gate.sv scripts/bank_gating_miter.sv scripts/bank_gating.sby $(2)/ \
                    && cp $(1) $(2)/hist_bank.sv \
                    && sed -f scripts/bank_gating_ungated.sed $(1) > $(2)/hist_bank_ungated.sv \
                    && grep -q 'posedge \(queue\|read\|write\|forward\)_clk' $(1) \
                    && ! grep -q 'posedge \(queue\|read\|write\|forward\)_clk' $(2)/hist_bank_ungated.sv \
                    && (cd $(2) && timeout $(SIM_LIMIT) sby -f bank_gating.sby bins$(3) > sby.log 2>&1; true)

prove-bank-gating:
	@$(call need,prove_bank_gating,rtl/hist_bank.sv scripts/bank_gating_miter.sv scripts/bank_gating.sby scripts/bank_gating_ungated.sed)
	@for bins in $(PROOF_BINS); do \
	    $(call bank_gating_proof,rtl/hist_bank.sv,$(PROOF_DIR)/bank_gating_$$bins,$$bins) \
	        || { echo "prove_bank_gating: FAIL the ungated copy could not be made"; exit 1; }; \
	    grep -q 'DONE (PASS' $(PROOF_DIR)/bank_gating_$$bins/sby.log \
	        || { tail -8 $(PROOF_DIR)/bank_gating_$$bins/sby.log; echo "prove_bank_gating: FAIL on rtl/hist_bank.sv at $$bins bins"; exit 1; }; \
	    echo "prove_bank_gating: PASS at $$bins bins, $$(grep -o 'successful proof.*' $(PROOF_DIR)/bank_gating_$$bins/sby.log)"; \
	done
	@for case in tests/cases/proof_bank_gating_*.sed; do \
	    name=$$(basename $$case .sed); \
	    sed -f $$case rtl/hist_bank.sv > $(PROOF_DIR)/$$name.sv; \
	    if cmp -s rtl/hist_bank.sv $(PROOF_DIR)/$$name.sv; then echo "prove_bank_gating: $$name changes nothing"; exit 1; fi; \
	    case_bins=$$(sed -n 's/^# Bin counts: //p' $$case); \
	    for bins in $${case_bins:-$(PROOF_BINS)}; do \
	        work=$(PROOF_DIR)/$${name}_$$bins; \
	        $(call bank_gating_proof,$(PROOF_DIR)/$$name.sv,$$work,$$bins) \
	            || { echo "prove_bank_gating: $$name did not run at $$bins bins"; exit 1; }; \
	        if grep -q 'DONE (PASS' $$work/sby.log; then echo "prove_bank_gating: $$name was accepted at $$bins bins"; exit 1; fi; \
	        grep -q 'DONE (FAIL' $$work/sby.log \
	            || { echo "prove_bank_gating: $$name did not run at $$bins bins"; tail -5 $$work/sby.log; exit 1; }; \
	        echo "prove_bank_gating: $$name rejected at $$bins bins: $$(grep -m1 'failed assertion' $$work/sby.log | sed 's/^.*failed assertion //')"; \
	    done; \
	done

.PHONY: prove-bank-gating

# ------------------------------------------------------------------------------
#  BIST controller clock gate against the ungated controller
# ------------------------------------------------------------------------------
# mbist_ctrl is proved against its copy with the state registers back on clk,
# at 2,048 bins, the one bin count with the gate. Outputs agree in every cycle
# from reset, with start and the bank read data left free. The clear after
# reset is longer than the depth, so a fault that shows only after it (a start
# lost in idle) ends undecided, not refused.

# $(call mbist_gating_proof,MBIST_CTRL_SOURCE,DIR)
mbist_gating_proof = rm -rf $(2) && mkdir -p $(2) \
                     && cp rtl/serow_pkg.sv rtl/clock_gate.sv scripts/mbist_gating_miter.sv scripts/mbist_gating.sby $(2)/ \
                     && cp $(1) $(2)/mbist_ctrl.sv \
                     && sed -f scripts/mbist_gating_ungated.sed $(1) > $(2)/mbist_ctrl_ungated.sv \
                     && grep -q 'posedge state_clk' $(1) \
                     && ! grep -q 'posedge state_clk' $(2)/mbist_ctrl_ungated.sv \
                     && (cd $(2) && timeout $(SIM_LIMIT) sby -f mbist_gating.sby > sby.log 2>&1; true)

prove-mbist-gating:
	@$(call need,prove_mbist_gating,rtl/mbist_ctrl.sv scripts/mbist_gating_miter.sv scripts/mbist_gating.sby scripts/mbist_gating_ungated.sed)
	@$(call mbist_gating_proof,rtl/mbist_ctrl.sv,$(PROOF_DIR)/mbist_gating) \
	    || { echo "prove_mbist_gating: FAIL the ungated copy could not be made"; exit 1; }
	@grep -q 'DONE (PASS' $(PROOF_DIR)/mbist_gating/sby.log \
	    || { tail -8 $(PROOF_DIR)/mbist_gating/sby.log; echo "prove_mbist_gating: FAIL on rtl/mbist_ctrl.sv"; exit 1; }
	@echo "prove_mbist_gating: PASS at 2048 bins, $$(grep -o 'successful proof.*' $(PROOF_DIR)/mbist_gating/sby.log)"
	@for case in tests/cases/proof_mbist_gating_*.sed; do \
	    name=$$(basename $$case .sed); \
	    sed -f $$case rtl/mbist_ctrl.sv > $(PROOF_DIR)/$$name.sv; \
	    if cmp -s rtl/mbist_ctrl.sv $(PROOF_DIR)/$$name.sv; then echo "prove_mbist_gating: $$name changes nothing"; exit 1; fi; \
	    $(call mbist_gating_proof,$(PROOF_DIR)/$$name.sv,$(PROOF_DIR)/$$name) \
	        || { echo "prove_mbist_gating: $$name did not run"; exit 1; }; \
	    if grep -q 'DONE (PASS' $(PROOF_DIR)/$$name/sby.log; then echo "prove_mbist_gating: $$name was accepted"; exit 1; fi; \
	    grep -q 'DONE (FAIL' $(PROOF_DIR)/$$name/sby.log \
	        || { echo "prove_mbist_gating: $$name did not run"; tail -5 $(PROOF_DIR)/$$name/sby.log; exit 1; }; \
	    echo "prove_mbist_gating: $$name rejected: $$(grep -m1 'failed assertion' $(PROOF_DIR)/$$name/sby.log | sed 's/^.*failed assertion //')"; \
	done

.PHONY: prove-mbist-gating

# ------------------------------------------------------------------------------
#  Slack at the SRAM pins, for the specification's clock advance section
# ------------------------------------------------------------------------------

sram-margins:
	@$(call need,sram_margins,$(wildcard $(SIGNOFF_OUT)/timing/func/*/sta.tsv))
	@$(PYTHON_EXE) scripts/sram_margins.py --timing $(SIGNOFF_OUT)/timing/func
	@grep -h 'core_clk' $(BUILD_DIR)/reports/6_final_clocks.rpt

# ------------------------------------------------------------------------------
#  Slack at the clock gate enables, for the specification's clock gating section
# ------------------------------------------------------------------------------
gate-margins:
	@$(call need,gate_margins,$(wildcard $(SIGNOFF_OUT)/timing/func/*/sta.tsv))
	@$(PYTHON_EXE) scripts/gate_margins.py --timing $(SIGNOFF_OUT)/timing/func

# ------------------------------------------------------------------------------
#  Worst setup path of each class, for the specification's timing budgets
# ------------------------------------------------------------------------------
# The routed layout on sign-off's slow parasitics, and the placed one with
# estimated wires and ideal clocks
PATHS_SPEF  = $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef

# $(call path_classes,DEF,SPEF,LOG)
path_classes = PATHS_DEF=$(1) PATHS_SPEF=$(2) PATHS_CORNER=slow_1p08V_125C SDC_FILE=$(FUNC_SDC) \
               openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/path_classes.tcl > $(3) 2>&1; \
               status=$$?; grep -h '^path_classes: ' $(3) || tail -5 $(3); exit $$status

path-classes:
	@$(call need,path_classes,$(POWER_DEF) $(PATHS_SPEF) $(BUILD_DIR)/3_place.def)
	@mkdir -p $(CHECK_DIR)
	@($(call path_classes,$(BUILD_DIR)/3_place.def,,$(CHECK_DIR)/path_classes_placed.log))
	@($(call path_classes,$(POWER_DEF),$(PATHS_SPEF),$(CHECK_DIR)/path_classes_routed.log))
	@for case in tests/cases/prefix_*.txt; do \
	    name=$$(basename $$case .txt); \
	    if (INSTANCE_PREFIX="$(call case_prefix,$$case)" $(call path_classes,$(BUILD_DIR)/3_place.def,,$(CHECK_DIR)/path_classes_$$name.log)) \
	           > /dev/null; then \
	        echo "path_classes: $$name was accepted"; exit 1; \
	    fi; \
	    grep -q "^path_classes: FAIL class '.*' matches no pin" $(CHECK_DIR)/path_classes_$$name.log \
	        || { echo "path_classes: $$name did not run"; tail -3 $(CHECK_DIR)/path_classes_$$name.log; exit 1; }; \
	    echo "path_classes: $$name rejected: $$(grep "^path_classes: FAIL" $(CHECK_DIR)/path_classes_$$name.log | wc -l) classes" \
	         "match no pin, the first $$(grep -m1 "^path_classes: FAIL" $(CHECK_DIR)/path_classes_$$name.log | sed 's/^path_classes: FAIL //')"; \
	done

.PHONY: sram-margins gate-margins path-classes

# ------------------------------------------------------------------------------
#  Register groups clocked without a change of data
# ------------------------------------------------------------------------------
# The frame scan and the peak load that check-modes-power dumped are counted
# against the sign-off command's power of the same windows. The cases spoil a
# copy of the scan dump, and the table must then be refused.
GATING_DIR       := $(CHECK_DIR)/gating
GATING_SCAN_TSV  := build/signoff/$(DESIGN).scan/power/instances.tsv
GATING_PEAK_TSV  := $(SIGNOFF_OUT)/power/instances.tsv
GATING_LATER     := $(GATING_SCAN_TSV) $(GATING_PEAK_TSV) $(POWER_DIR)/scan.vcd $(POWER_DIR)/peak.vcd
GATING_RST       ?= $(GATING_DIR)/gating_table.rst

# $(call gating_run,SCAN_VCD,STEM,RST)
gating_run = rm -f $(3) && $(PYTHON_EXE) scripts/gating_table.py --netlist $(POWER_NETLIST) \
                     --scan-power $(GATING_SCAN_TSV) --peak-power $(GATING_PEAK_TSV) \
                     --scan-vcd $(1) --peak-vcd $(POWER_DIR)/peak.vcd --modes-log $(POWER_DIR)/power.log \
                     --rst $(3) > $(2).txt 2>&1 \
             && grep -q '^gating_table: PASS' $(2).txt

gating-table:
	@$(call need,gating_table,$(POWER_NETLIST) $(GATING_LATER) $(POWER_DIR)/power.log)
	@for file in $(GATING_LATER); do \
	    test $$file -nt $(POWER_NETLIST) || { echo "gating_table: FAIL $$file is older than the netlist"; exit 1; }; \
	done
	@mkdir -p $(GATING_DIR)
	@if $(call gating_run,$(POWER_DIR)/scan.vcd,$(GATING_DIR)/gating_table,$(GATING_RST)); then \
	    cat $(GATING_DIR)/gating_table.txt; \
	else \
	    $(call show_failure,gating_table,$(GATING_DIR)/gating_table.txt); exit 1; \
	fi
	@for case in tests/cases/gating_table_*.sed; do \
	    name=$$(basename $$case .sed); \
	    sed -f $$case $(POWER_DIR)/scan.vcd > $(GATING_DIR)/$$name.vcd; \
	    if cmp -s $(POWER_DIR)/scan.vcd $(GATING_DIR)/$$name.vcd; then \
	        rm -f $(GATING_DIR)/$$name.vcd; echo "gating_table: $$name changes nothing"; exit 1; \
	    fi; \
	    if $(call gating_run,$(GATING_DIR)/$$name.vcd,$(GATING_DIR)/$$name,$(GATING_DIR)/$$name.rst); then \
	        rm -f $(GATING_DIR)/$$name.vcd; echo "gating_table: $$name was accepted"; exit 1; \
	    fi; \
	    rm -f $(GATING_DIR)/$$name.vcd; \
	    grep -q '^gating_table: FAIL' $(GATING_DIR)/$$name.txt \
	        || { echo "gating_table: $$name did not run"; tail -5 $(GATING_DIR)/$$name.txt; exit 1; }; \
	    echo "gating_table: $$name rejected: $$(grep -m1 '^gating_table: FAIL' $(GATING_DIR)/$$name.txt | sed 's/^gating_table: FAIL //')"; \
	done

.PHONY: gating-table

# ------------------------------------------------------------------------------
#  Spare cells
# ------------------------------------------------------------------------------
# Count by type and the farthest standard cell from a spare group in each
# region, on the final layout. Each limit is the region's radius in
# flow/settings.tcl with the 30 um that a cell centre can lie beyond the
# sampled points. The mouths and their clearance hold no group and keep the
# limit of the channels.
SPARE_LIMITS := spine=130 channels=155 zones=155 mouths=155
SPARE_LEF    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPARE_DIR    := $(CHECK_DIR)/spares
SPARE_ARGS    = --lef $(SPARE_LEF) --settings flow/settings.tcl --settings flow/levels/$(DESIGN).tcl \
                $(addprefix --limit ,$(SPARE_LIMITS))

check-spares:
	@$(call need,check_spares,$(BUILD_DIR)/final.def $(SPARE_LEF))
	@mkdir -p $(SPARE_DIR)
	@$(PYTHON_EXE) scripts/spare_report.py --def $(BUILD_DIR)/final.def $(SPARE_ARGS)
	@for case in tests/cases/spares_*.sed; do \
	    name=$$(basename $$case .sed); \
	    sed -f $$case $(BUILD_DIR)/final.def > $(SPARE_DIR)/$$name.def; \
	    if cmp -s $(BUILD_DIR)/final.def $(SPARE_DIR)/$$name.def; then echo "check_spares: $$name changes nothing"; exit 1; fi; \
	    if $(PYTHON_EXE) scripts/spare_report.py --def $(SPARE_DIR)/$$name.def $(SPARE_ARGS) \
	        > $(SPARE_DIR)/$$name.log 2>&1; then \
	        echo "check_spares: $$name was accepted"; exit 1; \
	    fi; \
	    grep -q '^check_spares: FAIL' $(SPARE_DIR)/$$name.log \
	        || { echo "check_spares: $$name did not run"; tail -5 $(SPARE_DIR)/$$name.log; exit 1; }; \
	    echo "check_spares: $$name rejected: $$(grep -m1 '^check_spares: FAIL' $(SPARE_DIR)/$$name.log | sed 's/^check_spares: FAIL //')"; \
	    rm -f $(SPARE_DIR)/$$name.def; \
	done

.PHONY: check-spares

# ------------------------------------------------------------------------------
#  Timed simulation of the routed netlist, glitch share of the power windows
# ------------------------------------------------------------------------------
# The routed delays of each corner are written as SDF in an OpenROAD session
# of their own, fitted to the kit's models (scripts/sdf_for_sim.py) and
# annotated onto the routed netlist. At the typical corner the peak-load
# window, the frame scan of the workload run and the first frame scan of the
# random run are dumped timed and without delays, each where a whole run of
# its own places it, and both are priced as check-modes-power prices a window.
# At every corner the whole workload and random runs must pass the bench, and
# every timing-check notice must be one that a crossing of the sign-off
# configuration explains. Each bad case edits the fast corner's SDF, on which
# the design's workload run is clean, and must fail that run for a reason of
# its own.
#
# TIMED_WORKLOAD_ARGS goes to every run of the workload test, the RTL one that
# finds the windows included, so that all of them place the windows alike.
# TIMED_HOOKS are compiled into every run, for example a module bound into the
# SRAM models that loads built-up counts on +preloaded.
TIMED_DIR      := $(CHECK_DIR)/timed
TIMED_POWER    := $(TIMED_DIR)/power
TIMED_CORNERS  := typ_1p20V_25C slow_1p08V_125C fast_1p32V_m40C
TIMED_SPEF_DIR := $(SIGNOFF_OUT)/parasitics
TIMED_FIGURES  := $(SIGNOFF_OUT)/report.json
TIMED_WINDOWS  := peak scan scan_random
TIMED_MODES    := $(foreach window,$(TIMED_WINDOWS),$(window)_zero $(window)_timed)
TIMED_MODELS   := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_MASTER).v
TIMED_WORKLOAD_ARGS ?= +preloaded
TIMED_HOOKS         ?= scripts/count_preload.sv

# The bench drives the ports 3 ns after each edge in these runs, past the
# clock tree's 2.30 to 2.47 ns at the slow corner, since the port budgets of
# the constraints count from the clock at the registers.
TIMED_DRIVE_NS ?= 3.0

# Plusargs of a test: $(call timed_args,TEST)
timed_args = $$( [ $(1) = workload ] && echo "$(TIMED_WORKLOAD_ARGS)" ) +drive_ns=$(TIMED_DRIVE_NS)

# Delays of one corner, as the timer writes them and as the models take them
$(TIMED_DIR)/%.sdf: $(POWER_DEF) $(TIMED_SPEF_DIR)/%.spef $(FUNC_SDC) scripts/write_sdf.tcl
	@mkdir -p $(TIMED_DIR)
	@test $(TIMED_SPEF_DIR)/$*.spef -nt $(POWER_DEF) \
	    || { echo "check_timed_power: FAIL $(TIMED_SPEF_DIR)/$*.spef is older than the layout"; exit 1; }
	@SDF_CORNER=$* SDF_DEF=$(POWER_DEF) SDF_SPEF=$(TIMED_SPEF_DIR)/$*.spef SDF_FILE=$@.new SDC_FILE=$(FUNC_SDC) \
	    openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/write_sdf.tcl > $(TIMED_DIR)/sdf_$*.log 2>&1 \
	    && grep -q '^write_sdf: $* written' $(TIMED_DIR)/sdf_$*.log \
	    || { $(call show_failure,write_sdf,$(TIMED_DIR)/sdf_$*.log); echo "check_timed_power: FAIL no SDF at $*"; exit 1; }
	@mv $@.new $@

$(TIMED_DIR)/%.sim.sdf: $(TIMED_DIR)/%.sdf scripts/sdf_for_sim.py
	@$(PYTHON_EXE) scripts/sdf_for_sim.py --input $< --output $@.new --cell $(SRAM_MASTER) > $(TIMED_DIR)/sim_sdf_$*.log 2>&1 \
	    || { cat $(TIMED_DIR)/sim_sdf_$*.log; echo "check_timed_power: FAIL the SDF of $* was not fitted"; exit 1; }
	@mv $@.new $@

timed-sdf: $(foreach corner,$(TIMED_CORNERS),$(TIMED_DIR)/$(corner).sim.sdf)

# A timed run of the whole bench at one corner, judged by the bench and by the
# notices: $(call timed_bench,CORNER,SDF,TEST,DELAYS,STEM)
timed_bench = start=$$(date +%s); \
              timeout $(SIM_LIMIT) $(call sim_timed,serow_tb,$(TIMED_DIR)/bench.f,serow_tb.dut,$(2),$(4),$(5).notices) $(BENCH_PERIOD) \
                  +test=$(3) $(call timed_args,$(3)) > $(5).log 2>&1; \
              seconds=$$(( $$(date +%s) - start )); \
              cycles=$$(sed -n 's/^\[\([0-9]*\)\].*/\1/p' $(5).log | tail -1); \
              echo "check_timed_power: $(3) at $(1), $${cycles:-no} cycles in $$seconds s"; \
              if ! $(call sim_timed_complete,$(5).log); then \
                  echo "check_timed_power: FAIL the $(3) run at $(1) did not take all of its SDF"; \
                  $(call sim_timed_summary,$(5).log) || tail -3 $(5).log; false; \
              else \
                  verdict=0; \
                  reset_ns=$$(sed -n 's/^MARK clear_ns //p' $(TIMED_DIR)/marks_workload.log | head -1); \
                  test -n "$$reset_ns" || { echo "check_timed_power: FAIL no clear_ns in the workload run's marks"; verdict=1; }; \
                  $(PYTHON_EXE) scripts/timed_notices.py --report $(5).notices --scope serow_tb.dut --config $(SIGNOFF) \
                      --prefix "$(INSTANCE_PREFIX)" \
                      --run "$(3) at $(1)" --misses $(5).misses --reset-until-ns "$${reset_ns:-0}" || verdict=1; \
                  if ! grep -q '^BENCH PASS' $(5).log; then \
                      echo "check_timed_power: FAIL the $(3) run at $(1) did not pass the bench:" \
                           "$$(grep -c '^ERROR' $(5).log) errors, the first: $$(grep -m1 '^ERROR' $(5).log | cut -c1-160)"; \
                      verdict=1; \
                  fi; \
                  test $$verdict -eq 0; \
              fi

# Faults of a timed run, one a line: each check and instance that no crossing
# explains, and a failed bench: $(call timed_faults,STEM)
timed_faults = { cat $(1).misses 2>/dev/null; grep -q '^BENCH PASS' $(1).log || echo bench; } | sort -u

# Core cycles by which a figure of a netlist run follows the RTL run's:
# $(call timed_lag,TEST,LOG,FIGURE)
timed_lag = awk -v period=$(CORE_NS) -v name=$(3) '$$1 == "FIGURE" && $$2 == name { if (FNR == NR) rtl = $$3; else own = $$3 } \
                END { if (rtl == "" || own == "") exit 1; lag = (own - rtl) / period; printf "%d\n", (lag < 0 ? lag - 0.5 : lag + 0.5) }' \
                $(TIMED_DIR)/marks_$(1).log $(2)

# The raw SDF is kept beside the fitted one, since both are looked at
.PRECIOUS: $(TIMED_DIR)/%.sdf

# One window dumped from the routed netlist: $(call timed_dump,NAME,TEST,FROM_NS,CYCLES,SIMULATION)
timed_dump = to=$$(echo "$(3) + $(4) * $(CORE_NS)" | bc); \
             start=$$(date +%s); \
             timeout $(SIM_LIMIT) $(5) +test=$(2) $(call timed_args,$(2)) +dump_from_ns=$(3) +dump_to_ns=$$to \
                 +dump_file=$(TIMED_POWER)/$(1).vcd > $(TIMED_POWER)/$(1).log 2>&1 \
             && grep -q '^power_dump: ' $(TIMED_POWER)/$(1).log \
             && $(PYTHON_EXE) scripts/macro_energy.py --liberty $(POWER_LIB) --cell $(SRAM_MASTER) \
                 --vcd $(TIMED_POWER)/$(1).vcd > $(TIMED_POWER)/$(1).macro \
             || { echo "check_timed_power: FAIL the $(1) window did not run"; tail -3 $(TIMED_POWER)/$(1).log; exit 1; }; \
             echo "check_timed_power: $(1) from $(3) ns, $(4) cycles, in $$(( $$(date +%s) - start )) s"

check-timed-power: timed-sdf
	@$(call need,check_timed_power,$(POWER_DEF) $(POWER_NETLIST) $(POWER_LIB) $(POWER_SPEF) $(SYNTH_RTL) \
	    $(BENCH_FILES) $(TIMED_FIGURES) $(SIGNOFF))
	@mkdir -p $(TIMED_POWER)
	@printf '%s\n' $(SIM_DEFINES) $(SIM_CELLS) $(SYNTH_RTL) > $(TIMED_DIR)/rtl.f
	@sed -e 's,//.*,,' tb/files.f >> $(TIMED_DIR)/rtl.f
	@printf '%s\n' scripts/power_marks.sv $(TIMED_HOOKS) >> $(TIMED_DIR)/rtl.f
	@printf '%s\n' $(SIM_DEFINES) $(SIM_CELLS) $(POWER_NETLIST) > $(TIMED_DIR)/bench.f
	@sed -e 's,//.*,,' tb/files.f >> $(TIMED_DIR)/bench.f
	@printf '%s\n' $(TIMED_HOOKS) >> $(TIMED_DIR)/bench.f
	@cp $(TIMED_DIR)/bench.f $(TIMED_POWER)/netlist.f
	@echo scripts/power_dump.sv >> $(TIMED_POWER)/netlist.f

	@# Windows from the RTL runs
	@marks() { timeout $(SIM_LIMIT) $(call sim_run,power_marks,$(TIMED_DIR)/rtl.f) $(BENCH_PERIOD) +test=$$1 $(call timed_args,$$1) \
	               > $(TIMED_DIR)/marks_$$1.log 2>&1; \
	           grep -q '^BENCH PASS' $(TIMED_DIR)/marks_$$1.log \
	               || { echo "check_timed_power: FAIL the RTL run $$1 did not pass"; tail -5 $(TIMED_DIR)/marks_$$1.log; exit 1; }; }; \
	marks workload && marks random

	@# Whole runs of the netlist without delays and at the typical corner,
	@# whose own figures place the windows of their dumps
	@for test in workload random; do \
	    timeout $(SIM_LIMIT) $(call sim_run,serow_tb,$(TIMED_DIR)/bench.f) $(BENCH_PERIOD) +test=$$test $(call timed_args,$$test) \
	        > $(TIMED_DIR)/zero_$$test.log 2>&1; \
	    grep -q '^BENCH PASS' $(TIMED_DIR)/zero_$$test.log \
	        || { echo "check_timed_power: FAIL the $$test run without delays did not pass"; tail -5 $(TIMED_DIR)/zero_$$test.log; exit 1; }; \
	    ( $(call timed_bench,typ_1p20V_25C,$(TIMED_DIR)/typ_1p20V_25C.sim.sdf,$$test,max,$(TIMED_DIR)/typ_$$test) ) \
	        > $(TIMED_DIR)/typ_$$test.verdict 2>&1 \
	        || { cat $(TIMED_DIR)/typ_$$test.verdict; echo "check_timed_power: FAIL at typ_1p20V_25C, so no window is placed"; exit 1; }; \
	    cat $(TIMED_DIR)/typ_$$test.verdict; \
	done

	@# Each window dumped without and with delays. The bench reads ev_ready one
	@# nanosecond after the edge while it waits for the port to open, so a timed
	@# run, whose outputs change later than that, takes each step after the wait
	@# an edge later than the RTL. Each dump is therefore moved by the cycles
	@# that its own run's figure lies behind the RTL run's.
	@mark() { value=$$(sed -n "s/^$$2 $$3 //p" $(TIMED_DIR)/marks_$$1.log | head -1); \
	         test -n "$$value" || { echo "check_timed_power: FAIL no $$3 in the $$1 run" >&2; exit 1; }; echo $$value; }; \
	lag() { cycles=$$($(call timed_lag,$$1,$(TIMED_DIR)/$$2_$$1.log,$$3)) \
	            || { echo "check_timed_power: FAIL no FIGURE $$3 in the $$1 runs" >&2; exit 1; }; echo $$cycles; }; \
	moved() { echo "$$1 + $$2 * $(CORE_NS)" | bc; }; \
	peak=$$(mark workload FIGURE power_from_ns) && peak_end=$$(mark workload FIGURE power_to_ns) \
	    && scan=$$(mark workload MARK scan_ns) && scan_random=$$(mark random MARK scan_ns) || exit 1; \
	peak_cycles=$$(echo "($$peak_end - $$peak) / $(CORE_NS)" | bc); \
	for run in zero typ; do \
	    peak_lag=$$(lag workload $$run power_from_ns) && scan_lag=$$(lag workload $$run scan_from_ns) \
	        && random_lag=$$(lag random $$run scan_from_ns) || exit 1; \
	    echo "check_timed_power: $$run runs behind the RTL by $$peak_lag cycles at the peak load, $$scan_lag at the" \
	         "frame scan of workload and $$random_lag at that of random"; \
	    eval "$${run}_peak=$$(moved $$peak $$peak_lag) $${run}_scan=$$(moved $$scan $$scan_lag)" \
	         "$${run}_random=$$(moved $$scan_random $$random_lag)"; \
	done; \
	zero="$(call sim_run,power_dump,$(TIMED_POWER)/netlist.f) $(BENCH_PERIOD)"; \
	timed="$(call sim_timed,power_dump,$(TIMED_POWER)/netlist.f,power_dump.bench.dut,$(TIMED_DIR)/typ_1p20V_25C.sim.sdf,max,$(TIMED_POWER)/typ.notices) $(BENCH_PERIOD)"; \
	$(call timed_dump,peak_zero,workload,$$zero_peak,$$peak_cycles,$$zero); \
	$(call timed_dump,peak_timed,workload,$$typ_peak,$$peak_cycles,$$timed); \
	$(call timed_dump,scan_zero,workload,$$zero_scan,$(SCAN_CYCLES),$$zero); \
	$(call timed_dump,scan_timed,workload,$$typ_scan,$(SCAN_CYCLES),$$timed); \
	$(call timed_dump,scan_random_zero,random,$$zero_random,$(SCAN_CYCLES),$$zero); \
	$(call timed_dump,scan_random_timed,random,$$typ_random,$(SCAN_CYCLES),$$timed)
	@for window in $(TIMED_WINDOWS); do \
	    $(call sim_timed_complete,$(TIMED_POWER)/$${window}_timed.log) \
	        || { $(call sim_timed_summary,$(TIMED_POWER)/$${window}_timed.log); \
	             echo "check_timed_power: FAIL the $$window window did not take all of its SDF"; exit 1; }; \
	done
	@$(call sim_timed_summary,$(TIMED_POWER)/peak_timed.log) | sed 's/^/check_timed_power: typ_1p20V_25C /'

	@# Totals as check-modes-power prices a window, its verdict aside, and
	@# the timer's power of every instance for the split by block
	@POWER_DEF=$(POWER_DEF) POWER_DIR=$(TIMED_POWER) POWER_MODES="$(TIMED_MODES)" POWER_SPEF=$(POWER_SPEF) \
	    POWER_SCOPE=power_dump/bench/dut SDC_FILE=$(FUNC_SDC) \
	    openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/mode_power.tcl > $(TIMED_POWER)/power.log 2>&1; \
	test $$(grep -c '^check_modes_power: .* in mW: ' $(TIMED_POWER)/power.log) -eq $(words $(TIMED_MODES)) \
	    || { $(call show_failure,check_modes_power,$(TIMED_POWER)/power.log); echo "check_timed_power: FAIL the windows were not priced"; exit 1; }
	@WINDOW_DEF=$(POWER_DEF) WINDOW_SPEF=$(POWER_SPEF) WINDOW_MODES="$(TIMED_MODES)" WINDOW_DIR=$(TIMED_POWER) \
	    POWER_DIR=$(TIMED_POWER) POWER_SCOPE=power_dump/bench/dut SDC_FILE=$(FUNC_SDC) \
	    openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/window_power.tcl > $(TIMED_POWER)/instances.log 2>&1 \
	    && test $$(grep -c '^check_window_ir: .* priced, ' $(TIMED_POWER)/instances.log) -eq $(words $(TIMED_MODES)) \
	    || { $(call show_failure,check_window_ir,$(TIMED_POWER)/instances.log); echo "check_timed_power: FAIL the instances were not priced"; exit 1; }

	@# Transitions and power by block, and each timed window against the
	@# sign-off command's peak-load figure
	@for window in $(TIMED_WINDOWS); do \
	    $(PYTHON_EXE) scripts/timed_blocks.py --netlist $(POWER_NETLIST) --models $(TIMED_MODELS) --prefix "$(INSTANCE_PREFIX)" \
	        --scope power_dump.bench.dut --window $$window --timed $(TIMED_POWER)/$${window}_timed.vcd \
	        --zero $(TIMED_POWER)/$${window}_zero.vcd --timed-power $(TIMED_POWER)/$${window}_timed.power \
	        --zero-power $(TIMED_POWER)/$${window}_zero.power --nets $(TIMED_POWER)/$${window}.nets \
	        > $(TIMED_POWER)/$$window.blocks 2>&1 \
	        || { cat $(TIMED_POWER)/$$window.blocks; echo "check_timed_power: FAIL the $$window window was not split"; exit 1; }; \
	    sed 's/^timed_blocks: /check_timed_power: /' $(TIMED_POWER)/$$window.blocks; \
	done
	@for case in tests/cases/prefix_*.txt; do \
	    name=$$(basename $$case .txt); \
	    if $(PYTHON_EXE) scripts/timed_blocks.py --netlist $(POWER_NETLIST) --models $(TIMED_MODELS) \
	           --prefix "$(call case_prefix,$$case)" --scope power_dump.bench.dut --window peak \
	           --timed $(TIMED_POWER)/peak_timed.vcd --zero $(TIMED_POWER)/peak_zero.vcd \
	           --timed-power $(TIMED_POWER)/peak_timed.power --zero-power $(TIMED_POWER)/peak_zero.power \
	           > $(TIMED_POWER)/$$name.blocks 2>&1; then \
	        echo "check_timed_power: $$name was accepted"; exit 1; \
	    fi; \
	    grep -q '^timed_blocks: FAIL no instance' $(TIMED_POWER)/$$name.blocks \
	        || { echo "check_timed_power: $$name did not run"; tail -3 $(TIMED_POWER)/$$name.blocks; exit 1; }; \
	    echo "check_timed_power: $$name rejected: $$(sed -n 's/^timed_blocks: FAIL //p' $(TIMED_POWER)/$$name.blocks)"; \
	done
	@grep -h '^check_modes_power: .* in mW: ' $(TIMED_POWER)/power.log | sed 's/^check_modes_power: /check_timed_power: /'
	@figure=$$($(PYTHON_EXE) -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" $(TIMED_FIGURES)) \
	    || { echo "check_timed_power: FAIL no power figure in $(TIMED_FIGURES)"; exit 1; }; \
	words=$$(grep -h '^check_modes_power: \(PASS\|FAIL\)' $(TIMED_POWER)/power.log | sed 's/^[^;]*above the peak load[^;]*; //; s/^check_modes_power: PASS //'); \
	echo "check_timed_power: priced $$words"; \
	for mode in $(TIMED_MODES); do \
	    total=$$(echo "$$words" | tr ';' '\n' | sed -n "s/^ *$$mode \([0-9.]*\) mW.*/\1/p"); \
	    test -n "$$total" || { echo "check_timed_power: FAIL no total for $$mode"; exit 1; }; \
	    if [ $$(echo "$$total > $$figure" | bc) -eq 1 ]; then \
	        echo "check_timed_power: $$mode draws $$total mW, above the sign-off peak-load figure $$figure mW"; \
	    fi; \
	done

	@# Whole runs at the slow and fast corners. A corner that fails fails the
	@# check, and the bad cases are still run.
	@status=0; \
	for test in workload random; do \
	    for run in slow_1p08V_125C:max:slow fast_1p32V_m40C:min:fast; do \
	        corner=$${run%%:*}; delays=$$(echo $$run | cut -d: -f2); stem=$${run##*:}_$$test; \
	        ( $(call timed_bench,$$corner,$(TIMED_DIR)/$$corner.sim.sdf,$$test,$$delays,$(TIMED_DIR)/$$stem) ) \
	            > $(TIMED_DIR)/$$stem.verdict 2>&1 || status=1; \
	        cat $(TIMED_DIR)/$$stem.verdict; \
	        for figure in power_from_ns scan_from_ns; do \
	            cycles=$$($(call timed_lag,$$test,$(TIMED_DIR)/$$stem.log,$$figure)) \
	                && echo "check_timed_power: $$test at $$corner: FIGURE $$figure $$cycles cycles behind the RTL"; \
	        done; \
	    done; \
	done; \
	for case in tests/cases/timed_power_*.sed; do \
	    name=$$(basename $$case .sed); \
	    sed -f $$case $(TIMED_DIR)/fast_1p32V_m40C.sim.sdf > $(TIMED_DIR)/$$name.sdf; \
	    if cmp -s $(TIMED_DIR)/fast_1p32V_m40C.sim.sdf $(TIMED_DIR)/$$name.sdf; then echo "check_timed_power: $$name changes nothing"; exit 1; fi; \
	    if ( $(call timed_bench,fast_1p32V_m40C,$(TIMED_DIR)/$$name.sdf,workload,min,$(TIMED_DIR)/$$name) ) \
	           > $(TIMED_DIR)/$$name.verdict 2>&1; then \
	        cat $(TIMED_DIR)/$$name.verdict; echo "check_timed_power: $$name was accepted"; exit 1; \
	    fi; \
	    grep -q '^check_timed_power: workload at fast_1p32V_m40C, [0-9]* cycles' $(TIMED_DIR)/$$name.verdict \
	        && grep -q '^\[sdf\]' $(TIMED_DIR)/$$name.log \
	        || { echo "check_timed_power: $$name did not run"; tail -5 $(TIMED_DIR)/$$name.log; exit 1; }; \
	    $(call timed_faults,$(TIMED_DIR)/fast_workload) > $(TIMED_DIR)/$$name.design_faults; \
	    $(call timed_faults,$(TIMED_DIR)/$$name) > $(TIMED_DIR)/$$name.faults; \
	    test -n "$$(comm -23 $(TIMED_DIR)/$$name.faults $(TIMED_DIR)/$$name.design_faults)" \
	        || { echo "check_timed_power: $$name fails only as the design does"; exit 1; }; \
	    echo "check_timed_power: $$name rejected, $$(comm -23 $(TIMED_DIR)/$$name.faults $(TIMED_DIR)/$$name.design_faults | wc -l)" \
	         "faults of its own: $$(comm -23 $(TIMED_DIR)/$$name.faults $(TIMED_DIR)/$$name.design_faults | head -3 | tr '\t\n' ' ;')"; \
	done; \
	test $$status -eq 0 || { echo "check_timed_power: FAIL at the slow or fast corner"; exit 1; }
	@echo "check_timed_power: PASS"

.PHONY: timed-sdf check-timed-power

# ------------------------------------------------------------------------------
#  IR drop at the timed peak load
# ------------------------------------------------------------------------------
# Both rails are solved by window_ir.tcl at the peak-load window that
# check-timed-power dumped and priced, without delays and with the typical
# corner's. The window without delays comes first, so it is priced as the
# sign-off command prices it, each SRAM at the timer's figure and the
# configuration's addition. The timed window takes the counted SRAM accesses,
# as check-timed-power prices it. Each window is held to the limits at its own
# power, and each bad case must fail for a reason of its own.
TIMED_IR_DIR    := $(TIMED_DIR)/ir
TIMED_IR_MODES  := peak_zero peak_timed
TIMED_IR_INPUTS := $(POWER_DEF) $(POWER_LIB) $(SIGNOFF) \
                   $(foreach mode,$(TIMED_IR_MODES),$(TIMED_POWER)/$(mode).vcd $(TIMED_POWER)/$(mode).power)

# $(call timed_ir_run,CASE,LOG,VOLTAGE_DIR)
timed_ir_run = mkdir -p $(3) \
               && WINDOW_DEF=$(POWER_DEF) WINDOW_DIR=$(TIMED_IR_DIR) WINDOW_MODES="$(TIMED_IR_MODES)" VOLTAGE_DIR=$(3) \
                  MACRO_EXTRA_MW=$(MACRO_EXTRA_MW) CHECK_CASE=$(1) \
                  openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/window_ir.tcl > $(2) 2>&1 \
               && grep -q '^check_window_ir: PASS' $(2)

check-timed-ir:
	@$(call need,check_timed_ir,$(TIMED_IR_INPUTS))
	@for file in $(filter $(TIMED_POWER)/%,$(TIMED_IR_INPUTS)); do \
	    test $$file -nt $(POWER_DEF) || { echo "check_timed_ir: FAIL $$file is older than the layout"; exit 1; }; \
	done
	@test -n "$(MACRO_EXTRA_MW)" \
	    || { echo "check_timed_ir: FAIL $(SIGNOFF) adds no power to $(SRAM_MASTER)"; exit 1; }
	@rm -rf $(TIMED_IR_DIR)
	@mkdir -p $(TIMED_IR_DIR)
	@for mode in $(TIMED_IR_MODES); do \
	    $(PYTHON_EXE) scripts/macro_energy.py --liberty $(POWER_LIB) --cell $(SRAM_MASTER) \
	        --vcd $(TIMED_POWER)/$$mode.vcd --each > $(TIMED_IR_DIR)/$$mode.macros \
	        || { cat $(TIMED_IR_DIR)/$$mode.macros; echo "check_timed_ir: FAIL the SRAMs of $$mode were not counted"; exit 1; }; \
	    cp $(TIMED_POWER)/$$mode.power $(TIMED_IR_DIR)/$$mode.power; \
	done

	@# Design first, then the bad cases. The verdict of the design comes last.
	@status=0; \
	if $(call timed_ir_run,,$(TIMED_IR_DIR)/timed_ir.log,$(TIMED_IR_DIR)/voltages); then :; \
	elif grep -q '^check_window_ir: FAIL .*, over ' $(TIMED_IR_DIR)/timed_ir.log; then status=1; \
	else \
	    $(call show_failure,check_window_ir,$(TIMED_IR_DIR)/timed_ir.log); echo "check_timed_ir: FAIL the solve did not run"; exit 1; \
	fi; \
	grep -h '^check_window_ir: ' $(TIMED_IR_DIR)/timed_ir.log | grep -v '^check_window_ir: \(PASS\|FAIL\) ' \
	    | sed 's/^check_window_ir: /check_timed_ir: /'; \
	measured=$$(grep -h '^check_window_ir: FAIL' $(TIMED_IR_DIR)/timed_ir.log); \
	for case in tests/cases/timed_ir_*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    if $(call timed_ir_run,$$case,$(TIMED_IR_DIR)/$$name.log,$(TIMED_IR_DIR)/$$name); then \
	        echo "check_timed_ir: $$name was accepted"; exit 1; \
	    fi; \
	    reason=$$(grep -m1 '^check_window_ir: FAIL' $(TIMED_IR_DIR)/$$name.log); \
	    test -n "$$reason" || { echo "check_timed_ir: $$name did not run"; tail -5 $(TIMED_IR_DIR)/$$name.log; exit 1; }; \
	    test "$$reason" != "$$measured" || { echo "check_timed_ir: $$name fails only as the design does"; exit 1; }; \
	    echo "check_timed_ir: $$name rejected: $$(echo "$$reason" | sed 's/^check_window_ir: FAIL //' | cut -c1-200)"; \
	done; \
	grep -h '^check_window_ir: \(PASS\|FAIL\) ' $(TIMED_IR_DIR)/timed_ir.log | sed 's/^check_window_ir: /check_timed_ir: /'; \
	exit $$status

.PHONY: check-timed-ir

# ------------------------------------------------------------------------------
#  Handshake outputs through each reset, timed at their budget points
# ------------------------------------------------------------------------------
# The bench's run reset_ports on the routed netlist with the delays of the slow
# and fast corners, as check-timed-power annotates them. The run samples
# ev_ready, res_valid and ring_out_valid at their budget points from each
# reset's third edge on, counted from the mean clock arrival that the SDF's own
# session measured without derates. Each run must pass the bench, take its SDF
# whole and print the fall of all three outputs. Each bad case edits the slow
# corner's SDF and names the output whose budget point it must miss, which the
# design's own run meets.
RESET_PORTS_DIR     := $(CHECK_DIR)/reset_ports
RESET_PORTS_RUNS    := slow_1p08V_125C:max fast_1p32V_m40C:min
RESET_PORTS_CORNERS := $(foreach run,$(RESET_PORTS_RUNS),$(firstword $(subst :, ,$(run))))
RESET_PORTS_OUTPUTS := ev_ready res_valid ring_out_valid

# Each output's fall, point and missed points from a run's figures, and the
# status: 0 when every output passes: $(call reset_ports_figures,LOG)
reset_ports_figures = awk -v outputs="$(RESET_PORTS_OUTPUTS)" ' \
                          BEGIN { count = split(outputs, name, " ") } \
                          $$1 == "FIGURE" && $$3 ~ /^-?[0-9.]+$$/ { figure[$$2] = $$3 } \
                          END { bad = 0; \
                                for (k = 1; k <= count; k++) { \
                                    fall = "reset_fall_" name[k] "_ns"; point = "reset_point_" name[k] "_ns"; \
                                    misses = "reset_misses_" name[k]; \
                                    if (!(fall in figure) || !(point in figure) || !(misses in figure)) { \
                                        printf "%s no figure", name[k]; bad = 1 \
                                    } else { \
                                        verdict = (figure[misses] == 0) ? "PASS" : "FAIL"; \
                                        printf "%s %s at %s ns (point %s", name[k], verdict, figure[fall], figure[point]; \
                                        if (verdict != "PASS") { printf ", missed %d", figure[misses]; bad = 1 } \
                                        printf ")" \
                                    } \
                                    printf "%s", (k < count) ? ", " : "\n" } \
                                exit bad }' $(1)

# One timed run of reset_ports, with its verdict line in STEM.verdict:
# $(call reset_ports_run,LABEL,CORNER,SDF,DELAYS,STEM)
reset_ports_run = core=$$(sed -n 's/^write_sdf: mean_clock_arrival core_clk //p' $(TIMED_DIR)/sdf_$(2).log); \
                  ring=$$(sed -n 's/^write_sdf: mean_clock_arrival ring_clk //p' $(TIMED_DIR)/sdf_$(2).log); \
                  if [ -z "$$core" ] || [ -z "$$ring" ]; then \
                      echo "check_reset_ports: $(1) FAIL no mean clock arrival in $(TIMED_DIR)/sdf_$(2).log" > $(5).verdict; \
                  else \
                      start=$$(date +%s); \
                      timeout $(SIM_LIMIT) $(call sim_timed,serow_tb,$(RESET_PORTS_DIR)/bench.f,serow_tb.dut,$(3),$(4),$(5).notices) \
                          $(BENCH_PERIOD) +test=reset_ports +drive_ns=$(TIMED_DRIVE_NS) +core_arrival_ns=$$core \
                          +ring_arrival_ns=$$ring > $(5).log 2>&1; \
                      code=$$?; \
                      run="core_clk at $$core ns, ring_clk at $$ring ns, $$(sed -n 's/^\[\([0-9]*\)\].*/\1/p' $(5).log | tail -1)" \
                          && run="$$run cycles in $$(( $$(date +%s) - start )) s"; \
                      figures=$$($(call reset_ports_figures,$(5).log)); figured=$$?; \
                      if ! $(call sim_timed_complete,$(5).log); then \
                          echo "check_reset_ports: $(1) FAIL the run did not take all of its SDF:" \
                               "$$($(call sim_timed_summary,$(5).log) | head -2 | cut -c1-200 | tr '\n' ' ')$$(tail -1 $(5).log | cut -c1-160)"; \
                      elif ! grep -q '^BENCH \(PASS\|FAIL\)' $(5).log; then \
                          echo "check_reset_ports: $(1) FAIL the run ended with status $$code and no bench verdict;" \
                               "$$run; its last line: $$(tail -1 $(5).log | cut -c1-160)"; \
                      elif ! grep -q '^BENCH PASS' $(5).log || [ $$figured -ne 0 ]; then \
                          echo "check_reset_ports: $(1) FAIL $$figures; $$(grep -c '^ERROR' $(5).log) errors," \
                               "the first: $$(grep -m1 '^ERROR' $(5).log | cut -c1-200); $$run"; \
                      else \
                          echo "check_reset_ports: $(1) PASS $$figures; $$run"; \
                      fi > $(5).verdict; \
                  fi; \
                  cat $(5).verdict; \
                  grep -q "^check_reset_ports: $(1) PASS" $(5).verdict

check-reset-ports:
	@$(call need,check_reset_ports,$(POWER_DEF) $(POWER_NETLIST) $(FUNC_SDC) $(SIM_CELLS) $(BENCH_FILES) \
	    $(foreach corner,$(RESET_PORTS_CORNERS),$(TIMED_SPEF_DIR)/$(corner).spef))
	@mkdir -p $(RESET_PORTS_DIR)
	@$(MAKE) --no-print-directory $(foreach corner,$(RESET_PORTS_CORNERS),$(TIMED_DIR)/$(corner).sim.sdf) \
	    > $(RESET_PORTS_DIR)/sdf.log 2>&1 \
	    || { tail -5 $(RESET_PORTS_DIR)/sdf.log; echo "check_reset_ports: FAIL no SDF at the slow or fast corner"; exit 1; }
	@printf '%s\n' $(SIM_DEFINES) $(SIM_CELLS) $(POWER_NETLIST) > $(RESET_PORTS_DIR)/bench.f
	@sed -e 's,//.*,,' tb/files.f >> $(RESET_PORTS_DIR)/bench.f

	@# The design at both corners, then each bad case at the slow corner. The
	@# verdict of the design comes last.
	@status=0; \
	for run in $(RESET_PORTS_RUNS); do \
	    corner=$${run%%:*}; \
	    ( $(call reset_ports_run,$$corner,$$corner,$(TIMED_DIR)/$$corner.sim.sdf,$${run##*:},$(RESET_PORTS_DIR)/$$corner) ) \
	        || status=1; \
	done; \
	cases=0; \
	for case in tests/cases/reset_ports_*.py; do \
	    name=$$(basename $$case .py); \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    test -n "$$expect" || { echo "check_reset_ports: FAIL $$name names no output"; exit 1; }; \
	    $(PYTHON_EXE) $$case --input $(TIMED_DIR)/slow_1p08V_125C.sim.sdf --output $(RESET_PORTS_DIR)/$$name.sdf \
	        > $(RESET_PORTS_DIR)/$$name.edit 2>&1 \
	        || { cat $(RESET_PORTS_DIR)/$$name.edit; echo "check_reset_ports: FAIL $$name did not edit the SDF"; exit 1; }; \
	    if cmp -s $(TIMED_DIR)/slow_1p08V_125C.sim.sdf $(RESET_PORTS_DIR)/$$name.sdf; then \
	        echo "check_reset_ports: FAIL $$name changes nothing"; exit 1; \
	    fi; \
	    if ( $(call reset_ports_run,$$name,slow_1p08V_125C,$(RESET_PORTS_DIR)/$$name.sdf,max,$(RESET_PORTS_DIR)/$$name) ) \
	           > /dev/null; then \
	        cat $(RESET_PORTS_DIR)/$$name.verdict; echo "check_reset_ports: FAIL $$name was accepted"; exit 1; \
	    fi; \
	    grep -q "^FIGURE reset_misses_$$expect [1-9]" $(RESET_PORTS_DIR)/$$name.log \
	        && grep -q "^FIGURE reset_fall_$${expect}_ns " $(RESET_PORTS_DIR)/$$name.log \
	        && $(call sim_timed_complete,$(RESET_PORTS_DIR)/$$name.log) \
	        || { cat $(RESET_PORTS_DIR)/$$name.verdict; echo "check_reset_ports: FAIL $$name did not fail on $$expect"; exit 1; }; \
	    grep -q "^FIGURE reset_misses_$$expect 0$$" $(RESET_PORTS_DIR)/slow_1p08V_125C.log \
	        || { echo "check_reset_ports: FAIL $$name fails on $$expect only as the design does"; exit 1; }; \
	    echo "check_reset_ports: $$name rejected: $$(head -1 $(RESET_PORTS_DIR)/$$name.edit);" \
	         "$$(grep -o "$$expect FAIL [^)]*)" $(RESET_PORTS_DIR)/$$name.verdict)"; \
	    cases=$$((cases + 1)); \
	done; \
	test $$cases -gt 0 || { echo "check_reset_ports: FAIL no bad case under tests/cases"; exit 1; }; \
	figures=$$(for corner in $(RESET_PORTS_CORNERS); do \
	    sed -n 's/^check_reset_ports: \([^ ]*\) \(PASS\|FAIL\) \([^;]*\);.*/\1: \3;/p' $(RESET_PORTS_DIR)/$$corner.verdict; \
	done | tr '\n' ' '); \
	if [ $$status -eq 0 ]; then \
	    echo "check_reset_ports: PASS $${figures}bad cases rejected: $$cases"; \
	else \
	    echo "check_reset_ports: FAIL at the slow or fast corner: $${figures}bad cases rejected: $$cases"; exit 1; \
	fi

.PHONY: check-reset-ports
