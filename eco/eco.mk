# ==============================================================================
#  eco.mk                      Functional ECO on the routed database
# ==============================================================================

ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_RESULTS  := $(ECO_DIR)/$(DESIGN)
ECO_PATCH    := $(ECO_DIR)/patch
ECO_LOG_DIR  := $(ECO_RESULTS)/logs
ECO_PATCHES  := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch)
ECO_SIGNOFF  := eco/$(DESIGN).toml

# The patched RTL in the order of its own file list
ECO_FILES = $$(sed -e 's,//.*,,' -e 's,\#.*,,' -e '/^[[:space:]]*$$/d' -e 's,^,$(ECO_SRC)/,' $(ECO_SRC)/rtl/files.f | tr '\n' ' ')

# ------------------------------------------------------------------------------
#  Sources: the frozen RTL, testbench and model with the patches applied
# ------------------------------------------------------------------------------
# Every patch must apply exactly, with no fuzz and no offset beyond the
# context, so that a patch written against an older RTL stops here.
ECO_SOURCE_INPUTS := $(ECO_PATCHES) design.json $(wildcard rtl/* tb/* model/*)

$(ECO_SRC)/patched.txt: $(ECO_SOURCE_INPUTS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch \
	        || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .
	printf '%s\n' $(ECO_PATCHES) > $@

eco-sources: $(ECO_SRC)/patched.txt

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

.PHONY: eco-sources eco-synth
