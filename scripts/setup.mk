# ==============================================================================
#  setup.mk                    Python environment of the scripts
# ==============================================================================

# ------------------------------------------------------------------------------
#  Python environment
# ------------------------------------------------------------------------------
# The scripts run in a virtual environment of the project, built from the base
# Python without its site packages. PYTHON_EXE from the shell environment is
# not taken, because the machine may set it for the kit's own scripts. To run
# the scripts in another Python, give PYTHON_EXE on the make command line.
PYTHON_BASE         ?= /usr/bin/python3
PYTHON_ENV          := build/python
PYTHON_REQUIREMENTS := scripts/requirements.txt

ifneq ($(origin PYTHON_EXE),command line)
PYTHON_EXE := $(CURDIR)/$(PYTHON_ENV)/bin/python3
PYTHON_PINS := --requirements $(PYTHON_REQUIREMENTS)
endif
export PYTHON_EXE

# Wheels only, so that no package is compiled on the machine
$(PYTHON_ENV)/installed.txt: $(PYTHON_REQUIREMENTS)
	rm -rf $(PYTHON_ENV)
	$(PYTHON_BASE) -m venv $(PYTHON_ENV)
	$(PYTHON_ENV)/bin/python3 -m pip install --quiet --disable-pip-version-check --no-deps --only-binary :all: \
	    -r $(PYTHON_REQUIREMENTS)
	$(PYTHON_ENV)/bin/python3 -m pip check --disable-pip-version-check
	$(PYTHON_ENV)/bin/python3 -m pip freeze --disable-pip-version-check > $@

python-env: $(PYTHON_ENV)/installed.txt

.PHONY: python-env
