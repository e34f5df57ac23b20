# ==============================================================================
#  synth.mk                    Synthesis and equivalence targets
# ==============================================================================

# The level's top, defines and SRAM master come from the Makefile.
SYNTH_DIR     ?= build/$(DESIGN)
SYNTH_NETLIST ?= $(SYNTH_DIR)/synth.v
SYNTH_SDC     ?= $(FUNC_SDC)
SYNTH_PARAMS  ?=
SYNTH_TOP     ?= $(DESIGN)
SYNTH_DEFINES ?= $(LEVEL_DEFINES)
SYNTH_MACRO   ?= $(SRAM_MASTER)
SYNTH_THREADS ?= 8

TOOL_PROGRAMS += gatesyn eqcheck

# RTL in tool order, the package first until rtl/files.f exists
ifneq ($(wildcard rtl/files.f),)
SYNTH_RTL := $(shell sed -e 's,//.*,,' -e 's,\#.*,,' rtl/files.f) $(LEVEL_RTL)
else
SYNTH_RTL := $(wildcard rtl/serow_pkg.sv) $(filter-out rtl/serow_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# ------------------------------------------------------------------------------
#  Content stamp
# ------------------------------------------------------------------------------
# The stamp is rewritten only when the hash of the inputs changes, so a touched
# but unchanged file does not start a new synthesis.
SYNTH_INPUTS := $(SYNTH_RTL) $(SYNTH_SDC) tools/synth.tcl tools/synth.mk

$(SYNTH_DIR)/synth.stamp: FORCE
	@mkdir -p $(@D)
	@{ echo $(SYNTH_RTL) $(SYNTH_PARAMS) $(SYNTH_TOP) $(SYNTH_DEFINES) $(SYNTH_MACRO); gatesyn --version; cat $(SYNTH_INPUTS); } 2>&1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------
$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	@mkdir -p $(@D)
	printf '%s\n' $(SYNTH_RTL) > $(SYNTH_DIR)/synth_files.f
	start=$$(date +%s); \
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_MACRO=$(SYNTH_MACRO) SYNTH_THREADS=$(SYNTH_THREADS) \
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_DIR)/synth_files.f $(SYNTH_SDC) $(SYNTH_PARAMS) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(SYNTH_DIR)/synth_time.txt
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@test -s $@

synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
#  Equivalence with the RTL
# ------------------------------------------------------------------------------
# EQ_NETLIST is the synthesized netlist by default; the layout flow passes its
# own. The checker refuses links and inputs in its working folder, so each run
# works in a real folder of its own with copies one level below.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR     ?= $(SYNTH_DIR)/eqcheck/$(basename $(notdir $(EQ_NETLIST)))
EQ_THREADS ?= 8
EQ_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQ_LIBS    := $(EQ_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(EQ_KIT)/sg13g2_sram/lib/$(SYNTH_MACRO)_slow_1p08V_125C.lib

eqcheck: $(SYNTH_NETLIST) $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix -G ,$(SYNTH_PARAMS)) \
	    $(addprefix -D ,$(SYNTH_DEFINES)) --threads $(SYNTH_THREADS) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v \
	    -f $(SYNTH_DIR)/synth_files.f > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	EQ_TOP=$(SYNTH_TOP) EQ_THREADS=$(EQ_THREADS) \
	    tclsh tools/eqcheck/prepare.tcl $(EQ_DIR) $(EQ_NETLIST) $(SYNTH_DIR)/stages $(EQ_LIBS)
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.txt 2>&1; \
	    status=$$?; grep -h 'Verdict' eqcheck.txt || tail -20 eqcheck.txt; exit $$status

# The name that the Makefile uses
equivalence: eqcheck

# ------------------------------------------------------------------------------
#  Equivalence with release 3.0
# ------------------------------------------------------------------------------
# The netlist of the current RTL at its default parameters against the RTL of
# the release commit, taken from git into the build folder. The changes made to
# serow_rue since the release are applied to that copy first, each as a patch
# tests/cases/release_changes_*.patch. RELEASE_PATCH, if given, is applied
# after them, for the cases that must fail.
RELEASE_COMMIT  ?= 0ae188e
RELEASE_CHANGES := $(sort $(wildcard tests/cases/release_changes_*.patch))
RELEASE_PATCH   ?=
RELEASE_DIR    ?= $(SYNTH_DIR)/release/$(if $(RELEASE_PATCH),$(basename $(notdir $(RELEASE_PATCH))),$(RELEASE_COMMIT))
RELEASE_EQ_DIR := $(RELEASE_DIR)/eqcheck

equivalence-release: $(SYNTH_NETLIST)
	@test -z "$(SYNTH_PARAMS)$(SYNTH_DEFINES)" || { echo "equivalence-release: default parameters only"; exit 1; }
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)/tree $(RELEASE_EQ_DIR)/in
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_DIR)/tree
	$(foreach change,$(RELEASE_CHANGES),patch -s -d $(RELEASE_DIR)/tree -p1 < $(change) &&) true
	$(if $(RELEASE_PATCH),patch -s -d $(RELEASE_DIR)/tree -p1 < $(RELEASE_PATCH))
	sed -e 's,//.*,,' -e '/^ *$$/d' -e 's,^,$(RELEASE_DIR)/tree/,' $(RELEASE_DIR)/tree/rtl/files.f > $(RELEASE_DIR)/files.f
	gatesyn ref --top serow_rue $(addprefix --lib ,$(EQ_LIBS)) --threads $(SYNTH_THREADS) \
	    --remove-port scan_out --findings $(RELEASE_EQ_DIR)/in/findings.txt -o $(RELEASE_EQ_DIR)/in/ref.v \
	    -f $(RELEASE_DIR)/files.f > $(RELEASE_EQ_DIR)/ref.log 2>&1 || { tail -20 $(RELEASE_EQ_DIR)/ref.log; exit 1; }
	EQ_THREADS=$(EQ_THREADS) tclsh tools/eqcheck/prepare.tcl $(RELEASE_EQ_DIR) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(EQ_LIBS)
	cd $$(realpath $(RELEASE_EQ_DIR)) && eqcheck --config job.yaml > eqcheck.txt 2>&1; \
	    status=$$?; grep -h 'Verdict' eqcheck.txt || tail -20 eqcheck.txt; exit $$status

# Each case patches one gate of the release RTL, and the checker must refute
# it. An undecided proof, a proof of equivalence, a refused job or a patch that
# does not apply fails the case, since none of them shows the fault.
RELEASE_CASES := $(wildcard tests/cases/equivalence_release_*.patch)

equivalence-release-cases: $(SYNTH_NETLIST)
	@test -n "$(RELEASE_CASES)" || { echo "equivalence-release-cases: no case in tests/cases"; exit 1; }
	@mkdir -p $(SYNTH_DIR)/release
	@status=0; \
	for case in $(RELEASE_CASES); do \
	    name=$$(basename $$case .patch); \
	    $(MAKE) --no-print-directory equivalence-release RELEASE_PATCH=$$case > $(SYNTH_DIR)/release/$$name.log 2>&1; \
	    verdict=$$(grep -h 'Verdict' $(SYNTH_DIR)/release/$$name/eqcheck/eqcheck.txt 2>/dev/null | sed 's/.*Verdict: //'); \
	    case "$$verdict" in \
	        NOT-EQUIVALENT*) echo "equivalence-release: $$name refuted, $$verdict" ;; \
	        *) echo "equivalence-release: $$name not refuted, $${verdict:-no verdict}"; status=1 ;; \
	    esac; \
	done; \
	exit $$status

.PHONY: synth eqcheck equivalence equivalence-release equivalence-release-cases FORCE
FORCE:
