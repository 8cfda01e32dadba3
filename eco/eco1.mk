# ===========================================================================
# eco1.mk : ECO 1, the bank-conflict counter on release 1.2
# ===========================================================================

ECO1_DIR     := build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_CONFIG  := signoff/pfl_linker_eco1.toml
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

# The release's sources are copied under build/ and the patches applied in
# the order of their names. The cases are generated again by the patched
# generator, and design.json is rewritten to name the copy.
ECO1_SOURCES := design.json $(RTL_FILES) $(shell find tb tests/cases tests/gen_cases.py model -type f 2>/dev/null)
ECO1_RTL_KEY := $(call stage_key,$(ECO1_SOURCES) $(ECO1_PATCHES) eco/eco1_design.py,eco1)
ECO1_RTL_STAMP := $(ECO1_SRC)/key.$(ECO1_RTL_KEY)

$(ECO1_RTL_STAMP):
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r --parents $(ECO1_SOURCES) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < $$patch; \
	done
	python3 $(ECO1_SRC)/tests/gen_cases.py > $(ECO1_DIR)/gen_cases.log
	python3 eco/eco1_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $(ECO1_DIR)/design.json
	mv $(ECO1_DIR)/design.json $(ECO1_SRC)/design.json
	touch $@

ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

.PHONY: eco1-rtl eco1-synth

eco1-rtl: $(ECO1_RTL_STAMP)

# ---------------------------------------------------------------------------
# Patched netlist
# ---------------------------------------------------------------------------

# The project's own synthesis of the patched RTL; the sign-off of the ECO
# compares the layout with this netlist.
eco1-synth: eco1-rtl
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_DIR)/synth RTL_FILES="$(ECO1_RTL_FILES)"

# ---------------------------------------------------------------------------
# Simulator runs
# ---------------------------------------------------------------------------

include tools/eco1_sim.mk

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

include flow/eco1_layout.mk
