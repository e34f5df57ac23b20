# ==============================================================================
#  checks.mk                   Design checks beyond the sign-off command
# ==============================================================================

# The checks read what the layout and sign-off runs left in build/ and never
# start those runs. A missing input fails the check. Each check also runs the
# bad cases of tests/cases/ that belong to it, each of which it must reject.

CHECK_DIR := $(BUILD_DIR)/checks
KIT_REF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELLS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
SIM_LIMIT := 1800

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
scan_run = $(PYTHON_EXE) scripts/scan_chains.py $(1) --package $(2)_lengths.sv > $(2).log 2>&1 \
           && printf '%s\n' $(2)_lengths.sv $(SIM_CELLS) $(1) scripts/scan_tb.sv > $(2).f \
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
xprop_run = printf '%s\n' $(SIM_CELLS) $(1) scripts/xprop_tb.sv > $(2).f \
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
