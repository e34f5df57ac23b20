# ==============================================================================
#  setup.mk                    Python environment and the programs present
# ==============================================================================

# ------------------------------------------------------------------------------
#  Python environment
# ------------------------------------------------------------------------------
# The scripts run in a virtual environment of the project, built from the base
# Python without its site packages. PYTHON_EXE from the shell environment is
# not taken, because the machine may set it for the kit's own scripts. To run
# the scripts in another Python, give PYTHON_EXE on the make command line.
# It is not exported, so that the tools and the sign-off command keep the
# Python that their own installation chose.
PYTHON_BASE         ?= /usr/bin/python3
PYTHON_ENV          := build/python
PYTHON_REQUIREMENTS := scripts/requirements.txt

ifneq ($(origin PYTHON_EXE),command line)
PYTHON_EXE := $(CURDIR)/$(PYTHON_ENV)/bin/python3
PYTHON_PINS := --requirements $(PYTHON_REQUIREMENTS)
endif
unexport PYTHON_EXE

# Wheels only, so that no package is compiled on the machine
$(PYTHON_ENV)/installed.txt: $(PYTHON_REQUIREMENTS)
	rm -rf $(PYTHON_ENV)
	$(PYTHON_BASE) -m venv $(PYTHON_ENV)
	$(PYTHON_ENV)/bin/python3 -m pip install --quiet --disable-pip-version-check --no-deps --only-binary :all: \
	    -r $(PYTHON_REQUIREMENTS)
	$(PYTHON_ENV)/bin/python3 -m pip check --disable-pip-version-check
	$(PYTHON_ENV)/bin/python3 -m pip freeze --disable-pip-version-check > $@

python-env: $(PYTHON_ENV)/installed.txt

# ------------------------------------------------------------------------------
#  Programs and modules present
# ------------------------------------------------------------------------------
# TOOL_PROGRAMS is set in tools/. The others are run by the layout, signoff,
# handoff, fault-coverage and ci targets and their checks.
PROGRAMS       := signoff openroad klayout verilator sby yosys yices-smt2 yices-sat g++ tclsh git bc timeout sha256sum patch
PYTHON_SCRIPTS := $(sort $(wildcard flow/*.py scripts/*.py scripts/*/*.py tools/*.py tools/*/*.py))

tools-present:
	@status=0; \
	for program in $(TOOL_PROGRAMS) $(PROGRAMS); do \
	    command -v $$program > /dev/null || { echo "tools-present: FAIL program $$program is missing"; status=1; }; \
	done; \
	if ! command -v $(PYTHON_EXE) > /dev/null; then \
	    echo "tools-present: FAIL $(PYTHON_EXE) is missing, which make python-env builds"; status=1; \
	elif ! $(PYTHON_EXE) scripts/python_modules.py $(PYTHON_PINS) $(PYTHON_SCRIPTS); then \
	    echo "tools-present: FAIL the scripts cannot run in $(PYTHON_EXE); make python-env installs $(PYTHON_REQUIREMENTS)"; \
	    status=1; \
	fi; \
	[ $$status -eq 0 ] && echo "tools-present: PASS $(words $(TOOL_PROGRAMS) $(PROGRAMS)) programs"; \
	exit $$status

# Every case under tests/cases/ takes a program or a package away, and the
# check must fail and name it.
SETUP_CHECK_DIR := $(abspath $(BUILD_DIR)/checks/tools_present)

check-tools-present:
	@for case in tests/cases/tools_present_*.sh; do \
	    name=$$(basename $$case .sh); \
	    work=$(SETUP_CHECK_DIR)/$$name; \
	    rm -rf $$work && mkdir -p $$work; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    test -n "$$expect" || { echo "check_tools_present: $$name expects nothing"; exit 1; }; \
	    if (cd $$work && CASE_PYTHON= && PYTHON_BASE=$(PYTHON_BASE) && . $(CURDIR)/$$case \
	        && $(MAKE) -C $(CURDIR) --no-print-directory tools-present $${CASE_PYTHON:+PYTHON_EXE=$$CASE_PYTHON}) \
	        > $$work/check.log 2>&1; then \
	        echo "check_tools_present: $$name was accepted"; exit 1; \
	    fi; \
	    grep -q "^tools-present: FAIL $$expect" $$work/check.log \
	        || { echo "check_tools_present: $$name did not fail on $$expect"; tail -5 $$work/check.log; exit 1; }; \
	    echo "check_tools_present: $$name rejected: $$(grep -m1 "^tools-present: FAIL $$expect" $$work/check.log \
	        | sed 's/^tools-present: FAIL //')"; \
	done

.PHONY: python-env tools-present check-tools-present
