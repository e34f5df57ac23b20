# ==============================================================================
#  Makefile                    Build, layout and checks of each level
# ==============================================================================

# ------------------------------------------------------------------------------
#  Levels
# ------------------------------------------------------------------------------
# DESIGN names the sign-off level, which is also its RTL top. The derivative is
# built with make DESIGN=serow_rue_lr TARGET, each level in a folder of its own.
DESIGN ?= serow_rue

serow_rue.sram_master    := RM_IHPSG13_1P_256x64_c2_bm_bist
serow_rue.design_json    := design.json
serow_rue.bins           := 1024
serow_rue_lr.sram_master := RM_IHPSG13_1P_512x64_c2_bm_bist
serow_rue_lr.design_json := design_lr.json
serow_rue_lr.rtl         := rtl/serow_rue_lr.sv
serow_rue_lr.defines     := SEROW_SRAM_512X64
serow_rue_lr.bins        := 2048
serow_rue_lr.bench       := SEROW_LONG_RANGE
serow_rue_lr.prefix      := u_core.
serow_rue_lr.atpg_checks := 32

SRAM_MASTER   := $($(DESIGN).sram_master)
DESIGN_JSON   := $($(DESIGN).design_json)
LEVEL_RTL     := $($(DESIGN).rtl)
LEVEL_DEFINES := $($(DESIGN).defines)
LEVEL_BINS    := $($(DESIGN).bins)
BENCH_DEFINES := $($(DESIGN).bench)
ifeq ($(SRAM_MASTER),)
$(error DESIGN=$(DESIGN) is not a level of this Makefile: serow_rue or serow_rue_lr)
endif
export SRAM_MASTER

# Every instance of serow_rue's own hierarchy is named with the level's prefix
# in front (u_core.g_bank[0]... in serow_rue_lr). Scripts that find units or
# macros by name take it from here and fail when a pattern matches nothing.
INSTANCE_PREFIX := $($(DESIGN).prefix)
export INSTANCE_PREFIX

BUILD_DIR := build/$(DESIGN)
LOG_DIR   := $(BUILD_DIR)/logs
FUNC_SDC  := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc
SIGNOFF   := signoff/$(DESIGN).toml

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include scripts/setup.mk

export DESIGN_NAME := $(DESIGN)
export RESULTS_DIR := $(BUILD_DIR)
export NETLIST     := $(SYNTH_NETLIST)
export SDC_FILE    := $(FUNC_SDC)
export THREADS     := $(PNR_THREADS)
export PDK_ROOT    ?= /opt/pdk
export FLOW_HOME   ?= /opt/orfs/flow

.DEFAULT_GOAL := place

# ------------------------------------------------------------------------------
#  Content stamps
# ------------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, not their dates:
# its stamp is rewritten only when the hash of the inputs differs.
define content_stamp
	@mkdir -p $(@D) $(LOG_DIR)
	@{ echo $(PNR_VERSION) $(STAMP_EXTRA); cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	$(3) $(PNR_RUN) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -30 $(LOG_DIR)/$(2).log; exit 1; }
endef

# From the clock tree on, every stage times both modes together.
BOTH_MODES := SDC_FILES="$(FUNC_SDC) $(SHIFT_SDC)"

FLOW_COMMON   := flow/settings.tcl flow/levels/$(DESIGN).tcl flow/setup.tcl tools/pnr.mk tools/pnr_hooks.tcl
STAGE_REPORTS := flow/report_stage.tcl flow/clock_report.tcl

# ------------------------------------------------------------------------------
#  Floorplan: scan swap, outline, macros, pins, power grid
# ------------------------------------------------------------------------------
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(FUNC_SDC) $(FLOW_COMMON) flow/2_floorplan.tcl \
                    flow/scan_swap.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/grid.tcl

$(BUILD_DIR)/2_floorplan.stamp: $(FLOORPLAN_INPUTS) FORCE
	$(content_stamp)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	$(call run_stage,flow/2_floorplan.tcl,2_floorplan)

floorplan: $(BUILD_DIR)/2_floorplan.odb

# ------------------------------------------------------------------------------
#  Placement: scan chains, global and detailed placement
# ------------------------------------------------------------------------------
PLACE_INPUTS := $(BUILD_DIR)/2_floorplan.odb $(FUNC_SDC) $(FLOW_COMMON) flow/3_place.tcl \
                flow/scan_stitch.tcl flow/ties.tcl $(STAGE_REPORTS)

# The placement seed, where one is given, counts as an input
$(BUILD_DIR)/3_place.stamp: private STAMP_EXTRA = $(PLACE_SEED)
$(BUILD_DIR)/3_place.stamp: $(PLACE_INPUTS) FORCE
	$(content_stamp)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.stamp
	$(call run_stage,flow/3_place.tcl,3_place)
	@grep -h '^place:\|^3_place:' $(LOG_DIR)/3_place.log

$(BUILD_DIR)/3_place.def $(BUILD_DIR)/3_place.v: $(BUILD_DIR)/3_place.odb

$(BUILD_DIR)/3_place.png: $(BUILD_DIR)/3_place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(LOG_DIR)/3_place_picture.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/3_place_picture.log; exit 1; }

place: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/3_place.png

# ------------------------------------------------------------------------------
#  Spare cells: groups over the rows, inputs tied, flip-flops in the chains
# ------------------------------------------------------------------------------
SPARES_INPUTS := $(BUILD_DIR)/3_place.odb $(FUNC_SDC) $(FLOW_COMMON) flow/3_spares.tcl flow/spares.tcl \
                 flow/spare_chains.tcl $(STAGE_REPORTS)

$(BUILD_DIR)/3_spares.stamp: $(SPARES_INPUTS) FORCE
	$(content_stamp)

$(BUILD_DIR)/3_spares.odb: $(BUILD_DIR)/3_spares.stamp
	$(call run_stage,flow/3_spares.tcl,3_spares)
	@grep -h '^spares:\|^spare_chains:\|^3_spares:' $(LOG_DIR)/3_spares.log

$(BUILD_DIR)/3_spares.def $(BUILD_DIR)/3_spares.v: $(BUILD_DIR)/3_spares.odb

spares: $(BUILD_DIR)/3_spares.odb

# ------------------------------------------------------------------------------
#  Clock tree: register trees, SRAM branch, repair at both corners
# ------------------------------------------------------------------------------
CTS_INPUTS := $(BUILD_DIR)/3_spares.odb $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON) flow/4_cts.tcl \
              flow/macro_clock.tcl $(STAGE_REPORTS)

$(BUILD_DIR)/4_cts.stamp: $(CTS_INPUTS) FORCE
	$(content_stamp)

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.stamp
	$(call run_stage,flow/4_cts.tcl,4_cts,$(BOTH_MODES))
	@grep -h '^4_cts:' $(LOG_DIR)/4_cts.log

cts: $(BUILD_DIR)/4_cts.odb

# ------------------------------------------------------------------------------
#  Routing: global route and its verdict, then fill and detailed route
# ------------------------------------------------------------------------------
GRT_INPUTS := $(BUILD_DIR)/4_cts.odb $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON) flow/5_1_grt.tcl $(STAGE_REPORTS)

$(BUILD_DIR)/5_1_grt.stamp: $(GRT_INPUTS) FORCE
	$(content_stamp)

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/5_1_grt.stamp
	$(call run_stage,flow/5_1_grt.tcl,5_1_grt,$(BOTH_MODES))
	@grep -h '^5_1_grt:' $(LOG_DIR)/5_1_grt.log

$(BUILD_DIR)/5_1_grt_congestion.png: $(BUILD_DIR)/5_1_grt.odb flow/congestion_map.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/congestion_map.py --def $(BUILD_DIR)/5_1_grt.def \
	    $(addprefix --lef ,$(GDS_LEFS)) --report $(BUILD_DIR)/reports/5_1_grt_congestion.rpt --output $@ \
	    > $(LOG_DIR)/5_1_grt_congestion.log 2>&1 || { tail -20 $(LOG_DIR)/5_1_grt_congestion.log; exit 1; }

grt: $(BUILD_DIR)/5_1_grt.odb $(BUILD_DIR)/5_1_grt_congestion.png

# The first global route made again, with the nets, layers and cells at its
# overflowing edges, and its picture
congestion-nets: $(BUILD_DIR)/4_cts.odb flow/congestion_nets.tcl flow/congestion_map.py
	$(BOTH_MODES) $(PNR_RUN) flow/congestion_nets.tcl > $(LOG_DIR)/congestion_nets.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/congestion_nets.log; exit 1; }
	@grep -h '^congestion_nets: \(overflow\|hot spot\|[0-9]* gcell\)' $(LOG_DIR)/congestion_nets.log
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/congestion_map.py --def $(BUILD_DIR)/3_spares.def \
	    $(addprefix --lef ,$(GDS_LEFS)) --report $(BUILD_DIR)/reports/congestion_nets_route.rpt \
	    --output $(BUILD_DIR)/congestion_nets.png > $(LOG_DIR)/congestion_nets_map.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/congestion_nets_map.log; exit 1; }

# ------------------------------------------------------------------------------
#  Global route over placement seeds
# ------------------------------------------------------------------------------
# The flow's own placement (own) and seven other draws go through global
# route from the same floorplan, each in a folder of its own, GRT_SEED_JOBS at
# a time. Every draw must end the stage within the overflow limit of the
# specification, with no edge short of tracks.
GRT_SEEDS       ?= own 2 3 4 5 6 7 8
GRT_SEEDS_DIR   := $(if $(filter serow_rue,$(DESIGN)),build/seeds,build/seeds_$(DESIGN))
GRT_SEED_LIMIT  := 3
GRT_SEED_JOBS   ?= 2
GRT_SEED_RUNS   := $(foreach seed,$(GRT_SEEDS),$(GRT_SEEDS_DIR)/$(seed)/run)

$(GRT_SEEDS_DIR)/%/run: $(BUILD_DIR)/2_floorplan.odb FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)/logs
	@cp -p $(BUILD_DIR)/2_floorplan.stamp $(BUILD_DIR)/2_floorplan.odb $(@D)/
	-@$(if $(filter own,$*),env -u PLACE_SEED,env PLACE_SEED=$*) $(MAKE) --no-print-directory -o $(SYNTH_NETLIST) \
	    BUILD_DIR=$(@D) PNR_THREADS=4 $(@D)/5_1_grt.odb > $(@D)/logs/make.log 2>&1

grt-seeds: $(BUILD_DIR)/2_floorplan.odb
	@$(MAKE) --no-print-directory -j $(GRT_SEED_JOBS) $(GRT_SEED_RUNS)
	@status=0; \
	for seed in $(GRT_SEEDS); do \
	    summary=$(GRT_SEEDS_DIR)/$$seed/5_1_grt.summary; \
	    if [ ! -s $$summary ]; then \
	        echo "grt-seeds: $$seed FAIL, no global route, see $(GRT_SEEDS_DIR)/$$seed/logs"; status=1; continue; \
	    fi; \
	    awk -v seed=$$seed -v limit=$(GRT_SEED_LIMIT) ' \
	        { value[$$1] = $$2 } \
	        END { \
	            split("adjusted_overflow tracks_short final_overflow final_short setup_wns_ns hold_wns_ns utilization_pct", keys); \
	            for (k in keys) if (!(keys[k] in value)) { printf "grt-seeds: %s FAIL, no %s in its summary\n", seed, keys[k]; exit 1 } \
	            pass = value["adjusted_overflow"] <= limit && value["final_overflow"] <= limit \
	                   && value["tracks_short"] == 0 && value["final_short"] == 0; \
	            printf "grt-seeds: %-4s %s overflow %3d first, %3d end, short %d and %d, setup %+.3f ns, hold %+.3f ns, utilization %.1f%%\n", \
	                seed, pass ? "PASS" : "FAIL", value["adjusted_overflow"], value["final_overflow"], value["tracks_short"], \
	                value["final_short"], value["setup_wns_ns"], value["hold_wns_ns"], value["utilization_pct"]; \
	            exit !pass \
	        }' $$summary || status=1; \
	done; \
	exit $$status

ROUTE_INPUTS := $(BUILD_DIR)/5_1_grt.odb $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON) flow/5_2_route.tcl $(STAGE_REPORTS)

$(BUILD_DIR)/5_2_route.stamp: $(ROUTE_INPUTS) FORCE
	$(content_stamp)

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_2_route.stamp
	$(call run_stage,flow/5_2_route.tcl,5_2_route,$(BOTH_MODES))
	@grep -h '^5_2_route:' $(LOG_DIR)/5_2_route.log

route: $(BUILD_DIR)/5_2_route.odb

# ------------------------------------------------------------------------------
#  ECO: repairs on the routed database, final views
# ------------------------------------------------------------------------------
ECO_INPUTS := $(BUILD_DIR)/5_2_route.odb $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON) flow/eco.tcl $(STAGE_REPORTS)

$(BUILD_DIR)/6_final.stamp: $(ECO_INPUTS) FORCE
	$(content_stamp)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.stamp
	$(call run_stage,flow/eco.tcl,6_final,$(BOTH_MODES))
	@grep -h '^eco:\|^6_final:' $(LOG_DIR)/6_final.log

# final.def and final.v are written with 6_final.odb, so rules use the database as their date.

eco: $(BUILD_DIR)/6_final.odb

# ------------------------------------------------------------------------------
#  GDS and the layout picture
# ------------------------------------------------------------------------------
KIT_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEWS_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_CELLS := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(KIT_DIR)/sg13g2_sram/gds/$(SRAM_MASTER).gds
GDS_LEFS  := $(VIEWS_DIR)/lef/sg13g2_tech.lef $(VIEWS_DIR)/lef/sg13g2_stdcell.lef \
             $(VIEWS_DIR)/lef/$(SRAM_MASTER).lef

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(BUILD_DIR)/final.def --map $(VIEWS_DIR)/sg13g2.map $(addprefix --lef ,$(GDS_LEFS)) \
	    $(addprefix --cells ,$(GDS_CELLS)) --top $(DESIGN) --output $@ > $(LOG_DIR)/gds.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	@grep -h '^gds:' $(LOG_DIR)/gds.log

$(BUILD_DIR)/final.png: $(BUILD_DIR)/6_final.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(LOG_DIR)/final_picture.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/final_picture.log; exit 1; }

gds: $(BUILD_DIR)/final.gds

layout: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.png $(BUILD_DIR)/5_1_grt_congestion.png

# ------------------------------------------------------------------------------
#  Functional ECO on the routed database
# ------------------------------------------------------------------------------
include eco/eco.mk

# ------------------------------------------------------------------------------
#  Generated documents
# ------------------------------------------------------------------------------
# Tables and pictures in doc/ that are made from a build and committed with it
pin-table:
	@$(call need,pin_table,$(BUILD_DIR)/final.def $(HANDOFF_DIR)/$(DESIGN).lef)
	$(PYTHON_EXE) scripts/pin_table.py --def $(BUILD_DIR)/final.def --lef $(HANDOFF_DIR)/$(DESIGN).lef \
	    --output doc/pins.rst

# Nets against tracks in each macro channel at the strap columns, from the
# global route
channel-table:
	@$(call need,channel_table,$(BUILD_DIR)/5_1_grt.def $(BUILD_DIR)/5_1_grt.guide)
	@$(PYTHON_EXE) scripts/channel_table.py --def $(BUILD_DIR)/5_1_grt.def --guide $(BUILD_DIR)/5_1_grt.guide \
	    --lef $(VIEWS_DIR)/lef/$(SRAM_MASTER).lef $(if $(CHANNEL_CAPTION),--caption "$(CHANNEL_CAPTION)")

floorplan-picture:
	@$(call need,floorplan_picture,$(BUILD_DIR)/3_place.def)
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(BUILD_DIR)/3_place.def $(addprefix --lef ,$(GDS_LEFS)) \
	    --output doc/figures/floorplan.png

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------
# The flow's own checks on the placed design: constraints that match nothing,
# unconstrained endpoints, illegal macros and unconnected supplies.
ci-flow: place
	@status=0; \
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	    log=$(LOG_DIR)/check_flow_$$(basename $$sdc .sdc).log; \
	    SDC_FILE=$$sdc $(PNR_RUN) flow/check_flow.tcl > $$log 2>&1 || status=1; \
	    grep -h '^check_flow:' $$log || { tail -20 $$log; status=1; }; \
	done; \
	exit $$status

# The placed design against the floorplan and scan targets. Every case under
# tests/cases/ spoils one target and must be rejected.
check-floorplan: $(BUILD_DIR)/3_spares.odb
	$(call run_stage,flow/check_floorplan.tcl,check_floorplan)
	@grep -h '^check_floorplan:' $(LOG_DIR)/check_floorplan.log
	@for case in tests/cases/floorplan_*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    if CHECK_CASE=$$case $(PNR_RUN) flow/check_floorplan.tcl > $(LOG_DIR)/$$name.log 2>&1; then \
	        echo "check_floorplan: $$name was accepted"; exit 1; \
	    fi; \
	    grep -q '^check_floorplan: FAIL' $(LOG_DIR)/$$name.log \
	        || { echo "check_floorplan: $$name did not run"; tail -5 $(LOG_DIR)/$$name.log; exit 1; }; \
	    echo "check_floorplan: $$name rejected: $$(grep -m1 '^check_floorplan: FAIL' $(LOG_DIR)/$$name.log | sed 's/^check_floorplan: FAIL //')"; \
	done

# ------------------------------------------------------------------------------
#  Sign-off
# ------------------------------------------------------------------------------
include scripts/checks.mk
include scripts/atpg.mk

# The command's whole run on the layout, with its power and IR checks run
# again beside it over the frame scans of the runs workload and random, which
# draw more than the peak-load window, then the design checks that it does not
# make. All run even when one fails, and all must pass.
SIGNOFF_JOBS  ?= -j 8
SIGNOFF_FLAGS ?= $(SIGNOFF_JOBS)
SCAN_WINDOW   := -D power_from=scan_from_ns -D power_to=scan_to_ns
NOISE_WINDOW  := -D power_run=test=random $(SCAN_WINDOW)

# Without DESIGN on the command line, make signoff and make ci take both
# levels one after the other, so that one whole sign-off runs at a time.
LEVELS := serow_rue serow_rue_lr

ifeq ($(origin DESIGN),file)
signoff ci:
	@status=0; \
	for level in $(LEVELS); do \
	    echo "=== $@ of $$level"; \
	    $(MAKE) --no-print-directory DESIGN=$$level $@ || status=1; \
	done; \
	exit $$status
else
signoff: tools-present layout
	@status=0; \
	mkdir -p build/signoff; \
	signoff run $(SIGNOFF) $(SIGNOFF_FLAGS) > build/signoff/$(DESIGN).log 2>&1 & whole=$$!; \
	signoff run $(SIGNOFF) $(SCAN_WINDOW) --only power,ir --out build/signoff/$(DESIGN).scan -j 2 \
	    > build/signoff/$(DESIGN).scan.log 2>&1 & scan=$$!; \
	signoff run $(SIGNOFF) $(NOISE_WINDOW) --only power,ir --out build/signoff/$(DESIGN).noise -j 2 \
	    > build/signoff/$(DESIGN).noise.log 2>&1 & noise=$$!; \
	wait $$whole || status=1; \
	wait $$scan || status=1; \
	wait $$noise || status=1; \
	cat build/signoff/$(DESIGN).log build/signoff/$(DESIGN).scan.log build/signoff/$(DESIGN).noise.log; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# The RTL of serow_rue is also proved equal to that of release 3.0 with the
# changes made since, and the handshakes of the crossings are checked alone.
ci: tools-present check-tools-present
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants
	$(MAKE) check-handshakes
	$(MAKE) ci-layout
	$(if $(filter serow_rue,$(DESIGN)),$(MAKE) equivalence-release)
endif

# ------------------------------------------------------------------------------
#  Hand-off views
# ------------------------------------------------------------------------------
# Parasitics and activity are taken from the sign-off run of this layout, and
# the timing views are written from sign-off's parasitics one corner a session.
# HANDOFF_BUILD and SIGNOFF_OUT name another layout and its sign-off run, such
# as the functional ECO's (make eco-handoff).
HANDOFF_BUILD ?= $(BUILD_DIR)
HANDOFF_DIR   := $(HANDOFF_BUILD)/handoff
SIGNOFF_OUT   ?= build/signoff/$(DESIGN)

# The timing views are written from the functional SDC without its driving
# cells: a driving cell on the clock port is counted into every arc, and the
# die's own clock driver would be counted twice.
VIEWS_SDC := $(BUILD_DIR)/views/$(DESIGN).func.views.sdc

$(VIEWS_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -n set_driving_cell $@

handoff: tools-present $(HANDOFF_BUILD)/final.gds $(VIEWS_SDC) ir-maps
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@for corner in slow fast; do \
	    spef=$$(ls $(SIGNOFF_OUT)/parasitics/$${corner}_*.spef) || exit 1; \
	    INPUT_DB=$(HANDOFF_BUILD)/6_final.odb CORNERS=$$corner CLOCK_TREE_BUILT=1 HANDOFF_DIR=$(HANDOFF_DIR) \
	        SPEF_FILE=$$spef SDC_FILE=$(VIEWS_SDC) $(PNR_RUN) flow/handoff.tcl > $(LOG_DIR)/handoff_$$corner.log 2>&1 \
	        || { tail -20 $(LOG_DIR)/handoff_$$corner.log; exit 1; }; \
	    grep -h '^handoff:' $(LOG_DIR)/handoff_$$corner.log; \
	done
	$(PYTHON_EXE) scripts/handoff_files.py --design $(DESIGN) --build $(HANDOFF_BUILD) --signoff $(SIGNOFF_OUT) \
	    --sdc $(FUNC_SDC) --sdc $(SHIFT_SDC) --views-sdc $(VIEWS_SDC) --maps $(MAP_DIR) --output $(HANDOFF_DIR)

checks: check-scan check-xprop check-clock-ir ir-maps peak-figures check-modes-power check-window-ir check-deep-counts check-floorplan prove-scan-addr \
        check-spares check-peak-ties check-handshakes prove-bank-gating prove-mbist-gating check-timed-power check-timed-ir \
        check-reset-ports

# The layout part of CI for one level: the flow through placement with its
# checks, equivalence of the placed netlist, the early sign-off run and the
# floorplan and scan check.
ci-layout:
	$(MAKE) ci-flow
	$(MAKE) equivalence EQ_NETLIST=$(BUILD_DIR)/3_place.v
	signoff run $(SIGNOFF) --early $(BUILD_DIR)/3_place.def
	$(MAKE) check-floorplan

.PHONY: floorplan spares place cts grt congestion-nets grt-seeds route eco gds pin-table channel-table floorplan-picture layout ci-flow check-floorplan signoff checks handoff ci ci-layout
