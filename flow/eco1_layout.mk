# ===========================================================================
# eco1_layout.mk : ECO 1 layout on the release 1.2 database
# ===========================================================================

ECO1_PATCH  := $(ECO1_DIR)/patch
ECO1_MAP    := $(ECO1_PATCH)/pfl_linker_eco1_map.csv
ECO1_EDITS  := $(ECO1_PATCH)/eco1_edits.tcl
ECO1_SYNTH_NETLIST := $(ECO1_DIR)/synth/$(DESIGN_NAME).v

ECO1_ENV = LAYOUT_DIR=$(ECO1_LAYOUT) ECO1_BASE_DIR=$(LAYOUT_DIR) ECO1_EDITS=$(ECO1_EDITS) \
           FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
           REPORT_TOOL=$(PNR) LAYOUT_THREADS=$(LAYOUT_THREADS) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)

# stage name, script, key: as layout_stage, in the ECO's folder
define eco1_stage
	mkdir -p $(ECO1_LAYOUT)
	rm -f $(ECO1_LAYOUT)/key.$(1).*
	$(ECO1_ENV) /usr/bin/time -f "$(1): %e s, %M kB" -o $(ECO1_LAYOUT)/$(1).time \
	  $(PNR) -exit $(2) > $(ECO1_LAYOUT)/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO1_LAYOUT)/$(1).log; exit 1; }
	cat $(ECO1_LAYOUT)/$(1).time
	touch $(ECO1_LAYOUT)/key.$(1).$(3)
endef

# ---------------------------------------------------------------------------
# Keys
# ---------------------------------------------------------------------------

# The base layout's key stands for the release's database; the patched
# netlist's for the change.
ECO1_SYNTH_KEY = $(call stage_key,$(ECO1_SYNTH_NETLIST),)
ECO1_PATCH_KEY = $(call stage_key,scripts/eco1_patch.py flow/eco1_slack.tcl flow/corners.tcl,$(GDS_KEY) $(ECO1_SYNTH_KEY))
ECO1_ROUTE_KEY = $(call stage_key,flow/eco1.tcl flow/corners.tcl flow/resistance.tcl,$(ECO1_PATCH_KEY))
ECO1_FINAL_KEY = $(call stage_key,flow/eco1_final.tcl flow/spares_scheme.tcl,$(ECO1_ROUTE_KEY))
ECO1_GDS_KEY   = $(call stage_key,flow/gds.py,$(ECO1_FINAL_KEY) $(KLAYOUT_VERSION))

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

.PHONY: eco1-patch eco1-route eco1-layout

# The patch from the patched netlist, mapped onto the spare cells
eco1-patch: eco1-synth gds
	$(MAKE) --no-print-directory $(ECO1_PATCH)/key.$(ECO1_PATCH_KEY)

ECO1_PATCH_ARGS = $(SYNTH_NETLIST) $(ECO1_SYNTH_NETLIST) $(LAYOUT_DIR)/$(DESIGN_NAME).v \
                  $(LAYOUT_DIR)/$(DESIGN_NAME).def $(LAYOUT_DIR)/$(DESIGN_NAME)_spares.csv $(SC_SLOW_LIB) \
                  $(ECO1_MAP) $(ECO1_EDITS)

# Two passes: the join candidates, their slack in the release, the mapping
$(ECO1_PATCH)/key.%:
	rm -rf $(ECO1_PATCH)
	mkdir -p $(ECO1_PATCH)
	python3 scripts/eco1_patch.py $(ECO1_PATCH_ARGS) > $(ECO1_PATCH)/eco1_candidates.log
	$(ECO1_ENV) ECO1_CANDIDATES=$(ECO1_EDITS).candidates ECO1_SLACKS=$(ECO1_PATCH)/eco1_slacks.txt \
	  $(PNR) -exit flow/eco1_slack.tcl > $(ECO1_PATCH)/eco1_slack.log 2>&1 \
	  || { tail -n 20 $(ECO1_PATCH)/eco1_slack.log; exit 1; }
	python3 scripts/eco1_patch.py $(ECO1_PATCH_ARGS) $(ECO1_PATCH)/eco1_slacks.txt > $(ECO1_PATCH)/eco1_patch.log
	cat $(ECO1_PATCH)/eco1_patch.log
	touch $@

# Connections, global and detailed route of the changed nets
eco1-route: eco1-patch
	$(MAKE) --no-print-directory $(ECO1_LAYOUT)/key.eco1_route.$(ECO1_ROUTE_KEY)

$(ECO1_LAYOUT)/key.eco1_route.%:
	$(call eco1_stage,eco1_route,flow/eco1.tcl,$(ECO1_ROUTE_KEY))
	grep '^eco1:' $(ECO1_LAYOUT)/eco1_route.log

# Views, spare table and timing, then the GDS
eco1-layout: eco1-route
	$(MAKE) --no-print-directory $(ECO1_LAYOUT)/key.eco1_gds.$(ECO1_GDS_KEY)

$(ECO1_LAYOUT)/key.eco1_final.%:
	$(call eco1_stage,eco1_final,flow/eco1_final.tcl,$(ECO1_FINAL_KEY))
	cp $(ECO1_MAP) $(ECO1_LAYOUT)/
	cp $(LAYOUT_DIR)/scan_chains.txt $(ECO1_LAYOUT)/

$(ECO1_LAYOUT)/key.eco1_gds.%: $(ECO1_LAYOUT)/key.eco1_final.$(ECO1_FINAL_KEY)
	rm -f $(ECO1_LAYOUT)/key.eco1_gds.*
	$(KLAYOUT) -zz -r flow/gds.py -rd layout_def=$(ECO1_LAYOUT)/$(DESIGN_NAME).def \
	  -rd gds=$(ECO1_LAYOUT)/$(DESIGN_NAME).gds -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" -rd top=$(DESIGN_NAME) \
	  > $(ECO1_LAYOUT)/gds.log 2>&1 || { tail -n 20 $(ECO1_LAYOUT)/gds.log; exit 1; }
	grep '^gds:' $(ECO1_LAYOUT)/gds.log
	touch $@

# ---------------------------------------------------------------------------
# Changed wiring
# ---------------------------------------------------------------------------

# Nets rerouted and wire by layer against the release, and a picture of
# the changed nets over the units and spare groups
ECO1_PICTURES := $(ECO1_DIR)/pictures

.PHONY: eco1-wires eco1-picture
eco1-wires: eco1-layout
	python3 scripts/eco1_wires.py $(LAYOUT_DIR)/$(DESIGN_NAME).def $(ECO1_LAYOUT)/$(DESIGN_NAME).def \
	  $(ECO1_DIR)/wires.txt

eco1-picture: eco1-layout
	rm -rf $(ECO1_PICTURES)
	mkdir -p $(ECO1_PICTURES)
	$(call picture_openroad,spares,scripts/picture_spares.tcl,)
	sed -E '/^cell (spare|clock) /!s/^cell [^ ]+ /cell top /' $(ECO1_PICTURES)/spares.boxes \
	  > $(ECO1_PICTURES)/eco1.boxes
	python3 scripts/eco1_wires.py $(LAYOUT_DIR)/$(DESIGN_NAME).def $(ECO1_LAYOUT)/$(DESIGN_NAME).def \
	  $(ECO1_DIR)/wires.txt $(ECO1_PICTURES)/eco1.boxes > /dev/null
	$(KLAYOUT) -zz -r scripts/picture_draw.py -rd boxes=$(ECO1_PICTURES)/eco1.boxes \
	  -rd png=$(ECO1_PICTURES)/eco1.png -rd legend=$(ECO1_PICTURES)/eco1.txt \
	  > $(ECO1_PICTURES)/eco1.log 2>&1 || { tail -n 20 $(ECO1_PICTURES)/eco1.log; exit 1; }

eco1-picture: PICTURE_DIR = $(ECO1_PICTURES)
eco1-picture: FINAL_DEF = $(ECO1_LAYOUT)/$(DESIGN_NAME).def

# Slack of the new paths on the parasitics of the ECO's sign-off run
ECO1_SPEF_DIR ?= build/signoff/pfl_linker_eco1/parasitics

.PHONY: eco1-paths
eco1-paths:
	@test -d $(ECO1_SPEF_DIR) || { echo "eco1-paths: no sign-off parasitics in $(ECO1_SPEF_DIR)"; exit 1; }
	$(ECO1_ENV) ECO1_SPEF_DIR=$(ECO1_SPEF_DIR) ECO1_MAP=$(ECO1_LAYOUT)/$(DESIGN_NAME)_eco1_map.csv \
	  LAYOUT_DIR=$(ECO1_LAYOUT) $(PNR) -exit flow/eco1_paths.tcl > $(ECO1_DIR)/paths.log 2>&1 \
	  || { tail -n 20 $(ECO1_DIR)/paths.log; exit 1; }
	grep '^eco1 paths:' $(ECO1_DIR)/paths.log | tee $(ECO1_DIR)/paths.txt
	test $$(grep -c '^eco1 paths:' $(ECO1_DIR)/paths.txt) -eq 5

# The kit's extra DRC rules on the ECO's GDS, outside CI, as drc-extra on
# the base layout: over two hours on four cores
ECO1_DRC_EXTRA_DIR := $(ECO1_DIR)/drc_extra

.PHONY: eco1-drc-extra
eco1-drc-extra: eco1-layout
	$(call drc_extra,$(ECO1_LAYOUT),$(ECO1_DRC_EXTRA_DIR))
