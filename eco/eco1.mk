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
# Project checks on the ECO layout
# ---------------------------------------------------------------------------

# The base checks run again on the files of build/eco1/layout and keep
# their logs and keys under build/eco1.
ECO1_LAYOUT  := $(ECO1_DIR)/layout
ECO1_NETLIST := $(ECO1_LAYOUT)/$(DESIGN_NAME).v
ECO1_DEF     := $(ECO1_LAYOUT)/$(DESIGN_NAME).def

.PHONY: eco1-reset-sim eco1-scan-sim eco1-report-trunks eco1-report-reserved

# The patched reset bench drives the routed netlist, whose cells run on
# the kit's models, in place of the RTL.
eco1-reset-sim: eco1-rtl
	@test -f $(ECO1_NETLIST) || { echo "eco1-reset-sim: FAIL no netlist $(ECO1_NETLIST)"; exit 1; }
	$(MAKE) --no-print-directory reset-sim RESET_SIM_DIR=$(ECO1_DIR)/reset_sim \
	  RESET_SIM_FILES="$(ECO1_NETLIST) $(ECO1_SRC)/tb/pfl_reset_tb.sv"

eco1-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_SIM_DIR=$(ECO1_DIR)/scan_sim \
	  SCAN_DB=$(ECO1_LAYOUT)/$(DESIGN_NAME).odb SCAN_CHAINS=$(ECO1_LAYOUT)/scan_chains.txt

# The reports log in build/eco1/rules. That folder holds no trunk list,
# so the clock-trunk report prints no cross-check line.
eco1-report-trunks eco1-report-reserved: eco1-report-%:
	$(MAKE) --no-print-directory report-$* LAYOUT_DIR=$(ECO1_DIR)/rules FINAL_DEF=$(ECO1_DEF)

# ---------------------------------------------------------------------------
# Mask layers
# ---------------------------------------------------------------------------

# Every layer of the ECO's GDS is compared with the base GDS, flat. Only
# the wiring layers may differ; the kit's layer table names them.
MASKS_BASE    := $(LAYOUT_DIR)/$(DESIGN_NAME).gds
MASKS_CHANGED := $(ECO1_LAYOUT)/$(DESIGN_NAME).gds
MASKS_TABLE   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASKS_ALLOWED := Metal[1-5].drawing Metal[1-5].pin Metal[1-5].text Via[1-4].drawing
MASKS_THREADS := 4
MASKS_OUT     := $(ECO1_DIR)/masks.txt

compare_masks = $(KIT_PYTHON) scripts/compare_masks.py --base $(1) --changed $(2) \
                --layer-table $(MASKS_TABLE) --allow $(foreach pattern,$(MASKS_ALLOWED),'$(pattern)') --top $(DESIGN_NAME) \
                --threads $(MASKS_THREADS) --out $(3)

# The key is taken in the recipe, over both GDS files, which the layout
# steps of the same call may write.
.PHONY: eco1-masks
eco1-masks:
	mkdir -p $(ECO1_DIR)
	@key=$$({ $(KIT_PYTHON) -c 'import klayout; print(klayout.__version__)' 2>&1; \
	         echo '$(MASKS_ALLOWED)'; \
	         cat scripts/compare_masks.py $(MASKS_TABLE) $(MASKS_BASE) $(MASKS_CHANGED); } \
	       | sha256sum | cut -c1-16); \
	if [ -f $(ECO1_DIR)/key.masks.$$key ]; then \
	  echo "eco1-masks: compared before"; tail -n 1 $(MASKS_OUT); exit 0; \
	fi; \
	rm -f $(ECO1_DIR)/key.masks.*; \
	/usr/bin/time -f "eco1-masks: %e s, %M kB" -o $(ECO1_DIR)/masks.time \
	  $(call compare_masks,$(MASKS_BASE),$(MASKS_CHANGED),$(MASKS_OUT)) \
	  > $(ECO1_DIR)/masks.log 2>&1 || { tail -n 40 $(ECO1_DIR)/masks.log; exit 1; }; \
	cat $(MASKS_OUT) $(ECO1_DIR)/masks.time; \
	touch $(ECO1_DIR)/key.masks.$$key

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# The base steps write the views of the ECO layout into build/eco1/handoff,
# with the mapping table beside the spare table. Release 1.3's small views
# are committed under views/.
ECO1_HANDOFF := HANDOFF_DIR=$(ECO1_DIR)/handoff HANDOFF_DB=$(ECO1_LAYOUT)/$(DESIGN_NAME).odb \
                HANDOFF_GDS=$(ECO1_LAYOUT)/$(DESIGN_NAME).gds \
                HANDOFF_CHAINS=$(ECO1_LAYOUT)/scan_chains.txt \
                HANDOFF_SPARES=$(ECO1_LAYOUT)/$(DESIGN_NAME)_spares.csv \
                HANDOFF_MAP=$(ECO1_LAYOUT)/$(DESIGN_NAME)_eco1_map.csv VIEWS_DIR=views

.PHONY: eco1-handoff eco1-views eco1-check-views
eco1-handoff:
	$(MAKE) --no-print-directory handoff $(ECO1_HANDOFF)
	$(PYTHON) scripts/handoff_manifest.py write --dir $(ECO1_DIR)/handoff \
	  --manifest $(ECO1_DIR)/handoff/large_views.txt $(LARGE_VIEWS)

eco1-views:
	$(MAKE) --no-print-directory views $(ECO1_HANDOFF)

eco1-check-views:
	$(MAKE) --no-print-directory check-views $(ECO1_HANDOFF)

# ---------------------------------------------------------------------------
# Simulator runs
# ---------------------------------------------------------------------------

include tools/eco1_sim.mk

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

include flow/eco1_layout.mk
