# ==============================================================================
#  trial.mk                    Patch of release 1.3 on the current spares
# ==============================================================================

# The RTL of release 1.2 is this RTL with the patch of release 1.3 taken back.
# Its changed cones against the layout's own netlist are mapped onto the spare
# types and placed on the spares of TRIAL_DEF by the assignment step. Nothing
# is applied to the layout.
TRIAL_DIR   := $(if $(filter serow_rue,$(DESIGN)),build/trial,build/trial_$(DESIGN))
TRIAL_SRC   := $(TRIAL_DIR)/src
TRIAL_BASE  := $(TRIAL_DIR)/base
TRIAL_PATCH := $(TRIAL_DIR)/patch
TRIAL_DEF   ?= $(BUILD_DIR)/final.def
TRIAL_OUT   ?= $(TRIAL_DIR)/assign
TRIAL_LANES := 0 1

TRIAL_FILES = $$(sed -e 's,//.*,,' -e 's,\#.*,,' -e '/^[[:space:]]*$$/d' -e 's,^,$(TRIAL_SRC)/,' $(TRIAL_SRC)/rtl/files.f | tr '\n' ' ') $(addprefix $(TRIAL_SRC)/,$(LEVEL_RTL))

# Release 1.3 left its patch in its own commit, written against the RTL of
# that release. eco/trial.patch carries the same change on the RTL of the bin
# count parameter, on which the old patch no longer applies.
TRIAL_RTL_PATCH := eco/trial.patch

$(TRIAL_SRC)/reverted.txt: $(TRIAL_RTL_PATCH) $(wildcard rtl/*)
	rm -rf $(TRIAL_SRC)
	mkdir -p $(TRIAL_SRC)
	cp -r rtl $(TRIAL_SRC)/
	patch -p1 -R --batch --fuzz=0 --no-backup-if-mismatch -d $(TRIAL_SRC) -i $(CURDIR)/$(TRIAL_RTL_PATCH) \
	    || { echo "trial: $(TRIAL_RTL_PATCH) does not come off the RTL"; exit 1; }
	echo $(TRIAL_RTL_PATCH) > $@

ifneq ($(SYNTH_DIR),$(TRIAL_BASE))
$(TRIAL_BASE)/synth.v: $(TRIAL_SRC)/reverted.txt FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(TRIAL_BASE) SYNTH_RTL="$(TRIAL_FILES)"
endif

# Inside the mapping call below ECO_PATCH names the trial's folder, and the
# rules of the ECO stage own these files.
ifneq ($(ECO_PATCH),$(TRIAL_PATCH))
$(TRIAL_PATCH)/patch.json: $(TRIAL_BASE)/synth.v $(BUILD_DIR)/synth.v eco/extract.py eco/netlist.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) eco/extract.py --base $(TRIAL_BASE)/synth.v --new $(BUILD_DIR)/synth.v $(addprefix --lib ,$(ECO_LIBS)) \
	    --output $(@D)

$(TRIAL_PATCH)/spare_types.txt: $(TRIAL_DEF)
	@mkdir -p $(@D)
	sed -n 's/^ *- spare_[0-9]*_[a-z0-9_]* \(sg13g2_[a-z0-9_]*\) .*/\1/p' $(TRIAL_DEF) \
	    | grep -v -e '_tie' -e '_sdf' -e '_dly' -e '_slgcp' | sort -u > $@
	@test -s $@ || { echo "trial: the layout has no spare gates"; exit 1; }

# The mapping rule of the ECO stage, on the trial's own cones
$(TRIAL_PATCH)/mapped.v: $(TRIAL_PATCH)/patch.json $(TRIAL_PATCH)/spare_types.txt
	$(MAKE) --no-print-directory -o $(TRIAL_PATCH)/patch.json -o $(TRIAL_PATCH)/spare_types.txt \
	    ECO_PATCH=$(TRIAL_PATCH) $(TRIAL_PATCH)/mapped.v
endif

# The slack table of the layout, for the loads that a split moves. TRIAL_DB
# and its parasitics must be of the same layout as TRIAL_DEF.
TRIAL_DB         ?= $(BUILD_DIR)/6_final.odb
TRIAL_PARASITICS ?= $(ECO_PARASITICS)
TRIAL_SLACK      := $(TRIAL_DIR)/slack.tsv

$(TRIAL_SLACK): $(TRIAL_DB) eco/slack.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON)
	$(call slack_table,$(TRIAL_DB),$(TRIAL_PARASITICS))

TRIAL_ASSIGN = $(PYTHON_EXE) eco/assign.py --patch $(TRIAL_PATCH)/patch.json --mapped $(TRIAL_PATCH)/mapped.v \
    --lib $(firstword $(ECO_LIBS)) $(addprefix --lef ,$(ECO_LEFS)) --rc $(VIEWS_DIR)/setRC.tcl \
    --sdc $(FUNC_SDC) --design design.json

# Each sed script of tests/cases/spare_trial_* spoils a copy of the layout,
# each of tests/cases/spare_slack_* a copy of the slack table, and the
# assignment step must refuse it. A case's "# reason:" line, where it has
# one, must be part of the refusal. Each of tests/cases/spare_parasitics_*
# spoils the slow corner's parasitics (the fast one's where the name holds
# _fast_), and the slack table must stop.
spare-trial: $(TRIAL_PATCH)/mapped.v $(TRIAL_DEF) $(TRIAL_SLACK)
	$(TRIAL_ASSIGN) --def $(TRIAL_DEF) --slack $(TRIAL_SLACK) --output $(TRIAL_OUT)
	@grep -q '^Clock gates opened' $(TRIAL_OUT)/assign.txt || { echo "trial: the patch opened no clock gate"; exit 1; }
	@sed -n '/^Splits of full nets\|^Clock gates opened/,/^Annealing/{/^Annealing/!p}' $(TRIAL_OUT)/assign.txt
	@sed -n '/^Longest nets/{n;n;s/^/trial: longest net /p;q}' $(TRIAL_OUT)/assign.txt
	@for lane in $(TRIAL_LANES); do \
	    $(PYTHON_EXE) eco/trial.py --patch $(TRIAL_PATCH)/patch.json --mapped $(TRIAL_PATCH)/mapped.v \
	        --assign $(TRIAL_OUT)/assign.txt --def $(TRIAL_DEF) $(addprefix --lef ,$(ECO_LEFS)) \
	        --lib $(firstword $(ECO_LIBS)) --lane $$lane $(if $(INSTANCE_PREFIX),--prefix $(INSTANCE_PREFIX)) || exit 1; \
	done
	@for case in tests/cases/spare_trial_*.sed tests/cases/spare_slack_*.sed; do \
	    [ -e $$case ] || { echo "trial: no case $$case"; exit 1; }; \
	    name=$$(basename $$case .sed); \
	    def=$(TRIAL_DEF); slack=$(TRIAL_SLACK); \
	    case $$name in \
	        spare_slack_*) slack=$(TRIAL_DIR)/$$name.tsv; sed -f $$case $(TRIAL_SLACK) > $$slack;; \
	        *) def=$(TRIAL_DIR)/$$name.def; sed -f $$case $(TRIAL_DEF) > $$def;; \
	    esac; \
	    if cmp -s $(TRIAL_DEF) $$def && cmp -s $(TRIAL_SLACK) $$slack; then echo "trial: $$name changes nothing"; exit 1; fi; \
	    if $(TRIAL_ASSIGN) --def $$def --slack $$slack --output $(TRIAL_DIR)/$$name > $(TRIAL_DIR)/$$name.log 2>&1; then \
	        echo "trial: $$name was accepted"; exit 1; \
	    fi; \
	    tail -1 $(TRIAL_DIR)/$$name.log | grep -q '^assign: ' \
	        || { echo "trial: $$name did not run"; tail -5 $(TRIAL_DIR)/$$name.log; exit 1; }; \
	    reason=$$(sed -n 's/^# reason: //p' $$case); \
	    if [ -n "$$reason" ] && ! tail -1 $(TRIAL_DIR)/$$name.log | grep -qF "$$reason"; then \
	        echo "trial: $$name was refused for another reason: $$(tail -1 $(TRIAL_DIR)/$$name.log)"; exit 1; \
	    fi; \
	    echo "trial: $$name rejected: $$(tail -1 $(TRIAL_DIR)/$$name.log | sed 's/^assign: //')"; \
	    rm -f $(TRIAL_DIR)/$$name.def $(TRIAL_DIR)/$$name.tsv; \
	done
	@for case in tests/cases/spare_parasitics_*.sed; do \
	    [ -e $$case ] || { echo "trial: no case $$case"; exit 1; }; \
	    name=$$(basename $$case .sed); \
	    mkdir -p $(TRIAL_DIR)/$$name; \
	    slow=$(TRIAL_PARASITICS)/slow_1p08V_125C.spef; fast=$(TRIAL_PARASITICS)/fast_1p32V_m40C.spef; \
	    case $$name in \
	        *_fast_*) sed -f $$case $$fast > $(TRIAL_DIR)/$$name/corner.spef; original=$$fast; fast=$(TRIAL_DIR)/$$name/corner.spef;; \
	        *) sed -f $$case $$slow > $(TRIAL_DIR)/$$name/corner.spef; original=$$slow; slow=$(TRIAL_DIR)/$$name/corner.spef;; \
	    esac; \
	    if cmp -s $$original $(TRIAL_DIR)/$$name/corner.spef; then echo "trial: $$name changes nothing"; exit 1; fi; \
	    if INPUT_DB=$(TRIAL_DB) CORNERS="slow fast" CLOCK_TREE_BUILT=1 RESULTS_DIR=$(TRIAL_DIR)/$$name $(BOTH_MODES) \
	        SLOW_SPEF=$$slow FAST_SPEF=$$fast \
	        SLACK_FILE=$(TRIAL_DIR)/$$name/slack.tsv $(PNR_RUN) eco/slack.tcl > $(TRIAL_DIR)/$$name/slack.log 2>&1; then \
	        echo "trial: $$name was accepted"; exit 1; \
	    fi; \
	    grep -q '^Error.* slack: ' $(TRIAL_DIR)/$$name/slack.log \
	        || { echo "trial: $$name did not run"; tail -5 $(TRIAL_DIR)/$$name/slack.log; exit 1; }; \
	    echo "trial: $$name rejected: $$(grep -h '^Error' $(TRIAL_DIR)/$$name/slack.log | sed 's/^.* slack: //')"; \
	    rm -f $(TRIAL_DIR)/$$name/corner.spef; \
	done

.PHONY: spare-trial
