# ==============================================================================
#  atpg.mk                     Stuck-at fault coverage of the scan netlist
# ==============================================================================

# Reads the final netlist and writes into build/, never into the repository.
# The run is outside CI. A missing input, a model that cannot be built, a
# capture check that cannot run or a bad case that finds no gate to swap fails
# the target.

ATPG_DIR       := $(BUILD_DIR)/atpg
ATPG_NETLIST   ?= $(BUILD_DIR)/final.v
ATPG_LIBERTY   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG_MACRO_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
ATPG_THREADS   ?= 4
ATPG_MINUTES   ?= 30
ATPG_SEED      ?= 1

# Patterns whose responses the netlist simulation must reproduce. Eight did not
# show the swapped gate of atpg_held_window_swapped on serow_rue_lr.
ATPG_CHECK_PATTERNS ?= $(or $($(DESIGN).atpg_checks),8)

# Name prefix of the spare cells, whose faults a second set of figures leaves out
ATPG_SPARES    ?= spare_

ATPG_SIM_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(SRAM_MASTER).v

# ------------------------------------------------------------------------------
#  Fault simulator
# ------------------------------------------------------------------------------
$(ATPG_DIR)/fault_sim: scripts/atpg/fault_sim.cpp
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -Wall -o $@ $< -lpthread

# ------------------------------------------------------------------------------
#  Capture check: model responses against a simulation of the netlist
# ------------------------------------------------------------------------------
# $(call capture_check,NETLIST,STEM)
capture_check = $(PYTHON_EXE) scripts/atpg/capture_vectors.py --chains $(ATPG_DIR)/chains.json \
                    --responses $(ATPG_DIR)/crosscheck.txt --vectors $(2).vec --package $(2)_pkg.sv > $(2).log 2>&1 \
                && printf '%s\n' $(SIM_DEFINES) $(2)_pkg.sv $(ATPG_SIM_CELLS) $(1) scripts/atpg/capture_tb.sv > $(2).f \
                && timeout 1800 $(call sim_run,capture_tb,$(2).f) >> $(2).log 2>&1 \
                && grep -q '^capture_check: PASS' $(2).log

# ------------------------------------------------------------------------------
#  Fault coverage
# ------------------------------------------------------------------------------
fault-coverage: tools-present $(ATPG_DIR)/fault_sim
	@for file in $(ATPG_NETLIST) $(ATPG_LIBERTY) $(ATPG_MACRO_LIB) $(SIGNOFF) $(ATPG_SIM_CELLS); do \
	    test -s $$file || { echo "fault_coverage: FAIL $$file is missing"; exit 1; }; \
	done
	@rm -f $(ATPG_DIR)/report.txt $(ATPG_DIR)/crosscheck.txt
	$(PYTHON_EXE) scripts/atpg/capture_model.py $(ATPG_NETLIST) --top $(DESIGN) --liberty $(ATPG_LIBERTY) \
	    --macro-liberty $(ATPG_MACRO_LIB) --signoff $(SIGNOFF) --model $(ATPG_DIR)/model.txt \
	    --chains $(ATPG_DIR)/chains.json
	$(ATPG_DIR)/fault_sim --model $(ATPG_DIR)/model.txt --output $(ATPG_DIR) --threads $(ATPG_THREADS) \
	    --seed $(ATPG_SEED) --solver-minutes $(ATPG_MINUTES) --check-patterns $(ATPG_CHECK_PATTERNS) $(if $(ATPG_SPARES),--spares $(ATPG_SPARES)) \
	    > $(ATPG_DIR)/fault_sim.log 2>&1 \
	    || { tail -5 $(ATPG_DIR)/fault_sim.log; echo "fault_coverage: FAIL the fault simulator stopped"; exit 1; }
	@grep -v '^fault_sim:' $(ATPG_DIR)/fault_sim.log
	@if $(call capture_check,$(ATPG_NETLIST),$(ATPG_DIR)/capture); then \
	    grep -h '^capture_check: PASS' $(ATPG_DIR)/capture.log; \
	else \
	    { grep -h '^capture_check: ' $(ATPG_DIR)/capture.log | grep . || tail -8 $(ATPG_DIR)/capture.log; }; \
	    echo "fault_coverage: capture check FAIL"; exit 1; \
	fi
	@for case in tests/cases/atpg_*.toml; do \
	    name=$$(basename $$case .toml); \
	    $(PYTHON_EXE) scripts/atpg/swap_gate.py $$case $(ATPG_NETLIST) --liberty $(ATPG_LIBERTY) --prefix "$(INSTANCE_PREFIX)" \
	        --output $(ATPG_DIR)/$$name.v || exit 1; \
	    if cmp -s $(ATPG_NETLIST) $(ATPG_DIR)/$$name.v; then echo "fault_coverage: $$name changes nothing"; exit 1; fi; \
	    if $(call capture_check,$(ATPG_DIR)/$$name.v,$(ATPG_DIR)/$$name); then \
	        echo "fault_coverage: $$name was accepted"; exit 1; \
	    fi; \
	    grep -q '^capture_check: FAIL' $(ATPG_DIR)/$$name.log \
	        || { echo "fault_coverage: $$name did not run"; tail -5 $(ATPG_DIR)/$$name.log; exit 1; }; \
	    echo "capture_check: $$name rejected: $$(grep -m1 '^capture_check: FAIL' $(ATPG_DIR)/$$name.log | sed 's/^.*capture_check: FAIL //')"; \
	done
	@for case in tests/cases/prefix_*.txt; do \
	    name=$$(basename $$case .txt); \
	    if $(PYTHON_EXE) scripts/atpg/swap_gate.py tests/cases/atpg_held_window_swapped.toml $(ATPG_NETLIST) \
	           --liberty $(ATPG_LIBERTY) --prefix "$(call case_prefix,$$case)" --output $(ATPG_DIR)/$$name.v \
	           > $(ATPG_DIR)/$$name.log 2>&1; then \
	        echo "fault_coverage: $$name was accepted"; exit 1; \
	    fi; \
	    grep -q 'atpg_held_window_swapped: 0 registers named' $(ATPG_DIR)/$$name.log \
	        || { echo "fault_coverage: $$name did not run"; tail -3 $(ATPG_DIR)/$$name.log; exit 1; }; \
	    echo "fault_coverage: $$name rejected: $$(head -1 $(ATPG_DIR)/$$name.log)"; \
	done
	@echo "fault_coverage: capture check PASS"

.PHONY: fault-coverage
