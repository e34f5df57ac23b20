# ==============================================================================
#  eco.mk                      Functional ECO on the routed database
# ==============================================================================

ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_RESULTS  := $(ECO_DIR)/$(DESIGN)
ECO_PATCH    := $(ECO_DIR)/patch
ECO_LOG_DIR  := $(ECO_RESULTS)/logs
ECO_PATCHES  ?=
ECO_SIGNOFF  := eco/$(DESIGN).toml

# The patched RTL in the order of its own file list
ECO_FILES = $$(sed -e 's,//.*,,' -e 's,\#.*,,' -e '/^[[:space:]]*$$/d' -e 's,^,$(ECO_SRC)/,' $(ECO_SRC)/rtl/files.f | tr '\n' ' ')

# ------------------------------------------------------------------------------
#  Sources: the frozen RTL, testbench and model with the patches applied
# ------------------------------------------------------------------------------
# The change comes as patches named on the command line, for example
# make eco-layout ECO_PATCHES="rtl.patch bench.patch". Every patch must apply
# without fuzz, so that a patch written against an older RTL stops here.
ECO_SOURCE_INPUTS := $(ECO_PATCHES) design.json $(wildcard rtl/* tb/* model/*)

$(ECO_SRC)/patched.txt: $(ECO_SOURCE_INPUTS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch given in ECO_PATCHES"; exit 1; }
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $$(realpath $$patch) \
	        || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .
	printf '%s\n' $(ECO_PATCHES) > $@

# The sign-off command's view of the patched design: every source of the copy,
# named from the project's root
$(ECO_DIR)/design.json: $(ECO_SRC)/patched.txt
	sed -e 's,"rtl/,"$(ECO_SRC)/rtl/,' -e 's,"model/,"$(ECO_SRC)/model/,' -e 's,"tb/,"$(ECO_SRC)/tb/,' \
	    -e 's,"tb"$$,"$(ECO_SRC)/tb",' $(ECO_SRC)/design.json > $@
	@! grep -nE '"(rtl|tb|model)/|"tb"$$' $@

eco-sources: $(ECO_SRC)/patched.txt $(ECO_DIR)/design.json

# ------------------------------------------------------------------------------
#  Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# The project's own synthesis rule, in a folder of its own. Its netlist is the
# reference of the equivalence check and the source of the patch. Inside that
# call the synthesis rule owns the netlist.
ifneq ($(SYNTH_DIR),$(ECO_RESULTS))
$(ECO_RESULTS)/synth.v: $(ECO_SRC)/patched.txt FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_RESULTS) SYNTH_RTL="$(ECO_FILES)"
endif

eco-synth: $(ECO_RESULTS)/synth.v

# ------------------------------------------------------------------------------
#  Patch: changed registers and outputs, their cones, the spares they take
# ------------------------------------------------------------------------------
ECO_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LIBS := $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(ECO_KIT)/sg13g2_sram/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
ECO_LEFS := $(VIEWS_DIR)/lef/sg13g2_stdcell.lef $(VIEWS_DIR)/lef/$(SRAM_MASTER).lef

$(ECO_PATCH)/patch.json: $(BUILD_DIR)/synth.v $(ECO_RESULTS)/synth.v eco/extract.py eco/netlist.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) eco/extract.py --base $(BUILD_DIR)/synth.v --new $(ECO_RESULTS)/synth.v $(addprefix --lib ,$(ECO_LIBS)) \
	    --output $(@D)

$(ECO_PATCH)/cones.v: $(ECO_PATCH)/patch.json

# Gate types among the spares of the layout; flip-flops take new registers,
# and delay cells are kept for hold repair.
$(ECO_PATCH)/spare_types.txt: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(@D)
	sed -n 's/^ *- spare_[0-9]*_[a-z0-9_]* \(sg13g2_[a-z0-9_]*\) .*/\1/p' $(BUILD_DIR)/final.def \
	    | grep -v -e '_tie' -e '_sdf' -e '_dly' -e '_slgcp' | sort -u > $@
	@test -s $@ || { echo "eco: the layout has no spare gates"; exit 1; }

include tools/eco.mk

# Slack at every load pin of a routed layout, worst over both modes and both
# corners, on the sign-off command's parasitics of that layout:
# $(call slack_table,DATABASE,PARASITICS_DIR)
ECO_PARASITICS ?= build/signoff/$(DESIGN)/parasitics

define slack_table
	@mkdir -p $(@D)/slack
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    test -s $(2)/$$corner.spef || { echo "slack: FAIL no parasitics $(2)/$$corner.spef of the sign-off command"; exit 1; }; \
	done
	INPUT_DB=$(1) CORNERS="slow fast" CLOCK_TREE_BUILT=1 RESULTS_DIR=$(@D)/slack $(BOTH_MODES) \
	    SLOW_SPEF=$(2)/slow_1p08V_125C.spef FAST_SPEF=$(2)/fast_1p32V_m40C.spef \
	    SLACK_FILE=$@.part $(PNR_RUN) eco/slack.tcl > $(@D)/slack.log 2>&1 \
	    || { grep -h '^Error\|^slack:' $(@D)/slack.log || tail -5 $(@D)/slack.log; exit 1; }
	@grep -h '^slack:' $(@D)/slack.log
	mv $@.part $@
endef

$(ECO_PATCH)/slack.tsv: $(BUILD_DIR)/6_final.odb eco/slack.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON)
	$(call slack_table,$(BUILD_DIR)/6_final.odb,$(ECO_PARASITICS))

$(ECO_PATCH)/connections.tcl: $(ECO_PATCH)/patch.json $(ECO_PATCH)/mapped.v $(BUILD_DIR)/6_final.odb eco/assign.py \
                              eco/netlist.py $(FUNC_SDC) $(ECO_PATCH)/slack.tsv
	$(PYTHON_EXE) eco/assign.py --patch $(ECO_PATCH)/patch.json --mapped $(ECO_PATCH)/mapped.v \
	    --def $(BUILD_DIR)/final.def --lib $(firstword $(ECO_LIBS)) $(addprefix --lef ,$(ECO_LEFS)) --rc $(VIEWS_DIR)/setRC.tcl \
	    --sdc $(FUNC_SDC) --design design.json --slack $(ECO_PATCH)/slack.tsv --output $(@D)

eco-patch: $(ECO_PATCH)/connections.tcl

# ------------------------------------------------------------------------------
#  Layout: spares joined on the routed database, touched nets rerouted
# ------------------------------------------------------------------------------
ECO_LAYOUT_INPUTS := $(BUILD_DIR)/6_final.odb $(ECO_PATCH)/connections.tcl eco/eco.tcl $(FUNC_SDC) $(SHIFT_SDC) \
                     $(FLOW_COMMON) $(STAGE_REPORTS)

$(ECO_RESULTS)/6_final.odb: $(ECO_LAYOUT_INPUTS)
	@mkdir -p $(ECO_LOG_DIR)
	start=$$(date +%s); \
	RESULTS_DIR=$(ECO_RESULTS) ECO_BASE_DB=$(BUILD_DIR)/6_final.odb ECO_CONNECTIONS=$(ECO_PATCH)/connections.tcl \
	    $(BOTH_MODES) $(PNR_RUN) eco/eco.tcl > $(ECO_LOG_DIR)/6_final.log 2>&1 \
	    || { tail -30 $(ECO_LOG_DIR)/6_final.log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(ECO_RESULTS)/eco_time.txt
	@grep -h '^eco:\|^6_final:' $(ECO_LOG_DIR)/6_final.log

$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO_RESULTS)/final.def --map $(VIEWS_DIR)/sg13g2.map $(addprefix --lef ,$(GDS_LEFS)) \
	    $(addprefix --cells ,$(GDS_CELLS)) --top $(DESIGN) --output $@ > $(ECO_LOG_DIR)/gds.log 2>&1 \
	    || { tail -20 $(ECO_LOG_DIR)/gds.log; exit 1; }
	@grep -h '^gds:' $(ECO_LOG_DIR)/gds.log

# Every net whose wiring differs from the base. The sign-off command's frozen
# check judges what may change.
$(ECO_RESULTS)/rerouted.txt: $(ECO_RESULTS)/6_final.odb eco/rerouted.py
	$(PYTHON_EXE) eco/rerouted.py --before $(BUILD_DIR)/final.def --after $(ECO_RESULTS)/final.def \
	    --touched $(ECO_RESULTS)/reports/eco_nets.txt --output $@

eco-layout: $(ECO_RESULTS)/final.gds $(ECO_RESULTS)/rerouted.txt

# ------------------------------------------------------------------------------
#  Checks: equivalence with the patched RTL and the frozen layers
# ------------------------------------------------------------------------------
eco-equivalence: $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory equivalence SYNTH_DIR=$(ECO_RESULTS) SYNTH_RTL="$(ECO_FILES)" \
	    EQ_NETLIST=$(ECO_RESULTS)/final.v

eco-frozen: $(ECO_RESULTS)/final.gds
	signoff run $(ECO_SIGNOFF) --only lock,design,frozen,equiv,rtl --out $(ECO_DIR)/so_frozen

# The command's whole run on the ECO'd layout, then the design checks that
# it does not make
eco-signoff: tools-present eco-layout eco-sources
	@mkdir -p build/signoff
	@status=0; \
	signoff run $(ECO_SIGNOFF) $(SIGNOFF_FLAGS) > build/signoff/$(DESIGN)_eco.log 2>&1 || status=1; \
	cat build/signoff/$(DESIGN)_eco.log; \
	$(MAKE) -k eco-checks || status=1; \
	exit $$status

eco-functional: eco-layout eco-equivalence

# Scan shift through every chain of the ECO'd netlist, its control outputs
# after reset in four states, and the drop at its clock-tree cells from the
# ECO's sign-off run
eco-checks: $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory -k check-scan check-xprop check-clock-ir CHECK_DIR=$(ECO_DIR)/checks \
	    SCAN_NETLIST=$(ECO_RESULTS)/final.v XPROP_NETLIST=$(ECO_RESULTS)/final.v SYNTH_RTL="$(ECO_FILES)" \
	    FINAL_DB=$(ECO_RESULTS)/6_final.odb IR_DIR=build/signoff/$(DESIGN)_eco/ir

# ------------------------------------------------------------------------------
#  Hand-off views of the ECO'd block
# ------------------------------------------------------------------------------
# The project's hand-off and read-back rules on the ECO's layout and sign-off
# run, after make signoff
ECO_VIEWS := HANDOFF_BUILD=$(ECO_RESULTS) SIGNOFF_OUT=build/signoff/$(DESIGN)_eco FINAL_DB=$(ECO_RESULTS)/6_final.odb \
             IR_DIR=build/signoff/$(DESIGN)_eco/ir MAP_DIR=$(ECO_RESULTS)/ir_maps MAP_DEF=$(ECO_RESULTS)/final.def \
             CHECK_DIR=$(ECO_DIR)/checks

eco-handoff: $(ECO_RESULTS)/final.gds
	$(MAKE) --no-print-directory handoff $(ECO_VIEWS)

eco-check-handoff:
	$(MAKE) --no-print-directory check-handoff $(ECO_VIEWS)

.PHONY: eco-signoff eco-handoff eco-check-handoff eco-sources eco-synth eco-patch eco-layout eco-equivalence eco-frozen eco-functional eco-checks

# ------------------------------------------------------------------------------
#  Trial of the spare rule
# ------------------------------------------------------------------------------
include eco/trial.mk
