# ===========================================================================
# layout.mk : layout stages from the netlist to the GDS
# ===========================================================================

LAYOUT_DIR       ?= build/layout
SYNTH_NETLIST    ?= build/synth/pfl_linker.v
FUNC_SDC         ?= flow/pfl_linker_func.sdc
SHIFT_SDC        ?= flow/pfl_linker_shift.sdc
DIE_WIDTH        ?= 3023.04
DIE_HEIGHT       ?= 2018.52
LAYOUT_THREADS   ?= 8
OPENROAD         ?= openroad
KLAYOUT          ?= klayout
FLOW_HOME        ?= /opt/orfs/flow
PLATFORM_DIR     ?= $(FLOW_HOME)/platforms/ihp-sg13g2

PNR_VERSION     := $(shell $(PNR) -version 2>&1 | head -n 1)
KLAYOUT_VERSION := $(shell $(KLAYOUT) -v 2>&1 | head -n 1)

LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) \
             SHIFT_SDC=$(SHIFT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) REPORT_TOOL=$(PNR) \
             DIE_WIDTH=$(DIE_WIDTH) DIE_HEIGHT=$(DIE_HEIGHT) \
             LAYOUT_THREADS=$(LAYOUT_THREADS) FLOW_HOME=$(FLOW_HOME)

# stage name, script, key: runs the router on the script, logs and times it
define layout_stage
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk names the router"; exit 1; }
	mkdir -p $(LAYOUT_DIR)
	rm -f $(LAYOUT_DIR)/key.$(1).*
	$(LAYOUT_ENV) /usr/bin/time -f "$(1): %e s, %M kB" -o $(LAYOUT_DIR)/$(1).time \
	  $(PNR) -exit $(2) > $(LAYOUT_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/$(1).log; exit 1; }
	cat $(LAYOUT_DIR)/$(1).time
	touch $(LAYOUT_DIR)/key.$(1).$(3)
endef

# stage name, script, key: the same with OpenROAD itself
define openroad_step
	mkdir -p $(LAYOUT_DIR)
	rm -f $(LAYOUT_DIR)/key.$(1).*
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(2) \
	  > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -n 40 $(LAYOUT_DIR)/$(1).log; exit 1; }
	touch $(LAYOUT_DIR)/key.$(1).$(3)
endef

# ---------------------------------------------------------------------------
# Keys
# ---------------------------------------------------------------------------

# As with synthesis, a stage reruns when its key changes: the hash of its
# scripts and settings and of the key of the stage before.

FLOORPLAN_KEY := $(call stage_key,flow/layout_setup.tcl $(LAYOUT_HOOKS) flow/floorplan.tcl \
                   flow/macros.tcl flow/pins.tcl flow/keepouts.tcl, \
                   $(SYNTH_KEY) $(PNR_VERSION) $(DIE_WIDTH) $(DIE_HEIGHT))
SCAN_KEY      := $(call stage_key,flow/scan_replace.tcl,$(FLOORPLAN_KEY))
PDN_KEY       := $(call stage_key,flow/pdn.tcl,$(SCAN_KEY))
PLACE_KEY     := $(call stage_key,flow/place.tcl flow/padding.tcl flow/collars.tcl flow/channels.tcl flow/queues.tcl flow/read_captures.tcl flow/spares.tcl flow/spares_scheme.tcl \
                   flow/scan_stitch.tcl flow/repair_ledger.tcl \
                   $(FUNC_SDC) /opt/signoff/sdc.tcl,$(PDN_KEY))
CHECK_KEY     := $(call stage_key,scripts/check_floorplan.tcl flow/spares_scheme.tcl,$(PLACE_KEY))
TIMING_KEY    := $(call stage_key,flow/place_timing.tcl,$(PLACE_KEY))
PICTURE_KEY   := $(call stage_key,scripts/picture.tcl,$(PLACE_KEY))
CTS_KEY       := $(call stage_key,flow/cts.tcl flow/padding.tcl flow/corners.tcl flow/resistance.tcl flow/repair_ledger.tcl $(FUNC_SDC) \
                   $(SHIFT_SDC) /opt/signoff/sdc.tcl,$(PLACE_KEY))
ROUTE_KEY     := $(call stage_key,flow/route.tcl flow/padding.tcl flow/corners.tcl flow/resistance.tcl flow/repair_ledger.tcl,$(CTS_KEY))
ECO_KEY       := $(call stage_key,flow/eco.tcl flow/padding.tcl flow/corners.tcl flow/resistance.tcl flow/repair_ledger.tcl,$(ROUTE_KEY))
TRUNK_ECO_KEY := $(call stage_key,flow/trunks.tcl scripts/report_clock_trunks.tcl,$(ECO_KEY))
HOLD_ECO_KEY  := $(call stage_key,flow/hold.tcl flow/padding.tcl flow/corners.tcl flow/resistance.tcl flow/repair_ledger.tcl,$(TRUNK_ECO_KEY))
FILL_KEY      := $(call stage_key,flow/fill.tcl,$(HOLD_ECO_KEY))
FINAL_KEY     := $(call stage_key,flow/final.tcl flow/corners.tcl flow/resistance.tcl,$(FILL_KEY))
GDS_KEY       := $(call stage_key,flow/gds.py,$(FINAL_KEY) $(KLAYOUT_VERSION))

FLOORPLAN_STAMP := $(LAYOUT_DIR)/key.1_floorplan.$(FLOORPLAN_KEY)
SCAN_STAMP      := $(LAYOUT_DIR)/key.2_scan.$(SCAN_KEY)
PDN_STAMP       := $(LAYOUT_DIR)/key.3_pdn.$(PDN_KEY)
PLACE_STAMP     := $(LAYOUT_DIR)/key.4_place.$(PLACE_KEY)
CHECK_STAMP     := $(LAYOUT_DIR)/key.check_floorplan.$(CHECK_KEY)
TIMING_STAMP    := $(LAYOUT_DIR)/key.place_timing.$(TIMING_KEY)
PICTURE_STAMP   := $(LAYOUT_DIR)/key.picture.$(PICTURE_KEY)
CTS_STAMP       := $(LAYOUT_DIR)/key.5_cts.$(CTS_KEY)
ROUTE_STAMP     := $(LAYOUT_DIR)/key.6_route.$(ROUTE_KEY)
ECO_STAMP       := $(LAYOUT_DIR)/key.6_2_eco.$(ECO_KEY)
TRUNK_ECO_STAMP := $(LAYOUT_DIR)/key.6_3_trunks.$(TRUNK_ECO_KEY)
HOLD_ECO_STAMP  := $(LAYOUT_DIR)/key.6_4_hold.$(HOLD_ECO_KEY)
FILL_STAMP      := $(LAYOUT_DIR)/key.7_fill.$(FILL_KEY)
FINAL_STAMP     := $(LAYOUT_DIR)/key.final.$(FINAL_KEY)
GDS_STAMP       := $(LAYOUT_DIR)/key.gds.$(GDS_KEY)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# Each stage writes its database twice, as 1_floorplan.odb for the router's
# next stage and as 1_floorplan.def for the open tools and the checks, and
# likewise 2_scan, 3_pdn and 4_place.

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	$(call layout_stage,1_floorplan,flow/floorplan.tcl,$(FLOORPLAN_KEY))

# Scan flops go in before the grid, because the swap fails on a database
# that already holds one.
$(SCAN_STAMP): $(FLOORPLAN_STAMP)
	$(call layout_stage,2_scan,flow/scan_replace.tcl,$(SCAN_KEY))

$(PDN_STAMP): $(SCAN_STAMP)
	$(call layout_stage,3_pdn,flow/pdn.tcl,$(PDN_KEY))

$(PLACE_STAMP): $(PDN_STAMP)
	$(call layout_stage,4_place,flow/place.tcl,$(PLACE_KEY))

# The tree stage also writes clock_trunks.txt, the trunk nets that carry
# the double-spaced Metal4 and Metal5 rule, and 5_cts.rpt.
$(CTS_STAMP): $(PLACE_STAMP)
	$(call layout_stage,5_cts,flow/cts.tcl,$(CTS_KEY))

# Global route (6_1_global), antenna repair and detailed route (6_route).
# The stage stops at global route on overflow or on a clearly missed clock.
$(ROUTE_STAMP): $(CTS_STAMP)
	$(call layout_stage,6_route,flow/route.tcl,$(ROUTE_KEY))

# The route stage up to its repairs on the global routes, for judging a
# floorplan or placement change without detailed routing. It writes
# 6_1_global and its summary, and leaves the route stage's key alone.
.PHONY: global-route
global-route: $(CTS_STAMP)
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk names the router"; exit 1; }
	$(LAYOUT_ENV) ROUTE_STOP=global /usr/bin/time -f "6_1_global: %e s, %M kB" \
	  -o $(LAYOUT_DIR)/6_1_global.time $(PNR) -exit flow/route.tcl \
	  > $(LAYOUT_DIR)/6_1_global.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/6_1_global.log; exit 1; }
	cat $(LAYOUT_DIR)/6_1_global.time $(LAYOUT_DIR)/6_1_global.summary

# SRAM clock buffers sized on the extracted wires (6_2_eco).
$(ECO_STAMP): $(ROUTE_STAMP)
	$(call layout_stage,6_2_eco,flow/eco.tcl,$(ECO_KEY))
	grep '^eco:' $(LAYOUT_DIR)/6_2_eco.log

# Trunk wiring below Metal4 outside pin access is routed again (6_3_trunks).
$(TRUNK_ECO_STAMP): $(ECO_STAMP)
	$(call layout_stage,6_3_trunks,flow/trunks.tcl,$(TRUNK_ECO_KEY))
	grep '^trunks:' $(LAYOUT_DIR)/6_3_trunks.log

# Hold repaired once more on the extracted wires, the tree held (6_4_hold).
$(HOLD_ECO_STAMP): $(TRUNK_ECO_STAMP)
	$(call layout_stage,6_4_hold,flow/hold.tcl,$(HOLD_ECO_KEY))
	grep -A3 '^== totals' $(LAYOUT_DIR)/6_4_hold.rpt

$(FILL_STAMP): $(HOLD_ECO_STAMP)
	$(call layout_stage,7_fill,flow/fill.tcl,$(FILL_KEY))

# pfl_linker.def, .odb and .v for the sign-off, and the final timing in
# pfl_linker.rpt
$(FINAL_STAMP): $(FILL_STAMP)
	$(call layout_stage,final,flow/final.tcl,$(FINAL_KEY))

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The DEF is merged with the kit's cell and SRAM layouts under the
# platform's layer map. The script checks the top cell, vias, pins and
# outline before it writes.
GDS_LEFS    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(MACRO_LEFS)
GDS_LAYOUTS := $(SC_GDS) $(MACRO_GDS)

$(GDS_STAMP): $(FINAL_STAMP)
	rm -f $(LAYOUT_DIR)/key.gds.*
	/usr/bin/time -f "gds: %e s, %M kB" -o $(LAYOUT_DIR)/gds.time \
	  $(KLAYOUT) -zz -r flow/gds.py -rd layout_def=$(LAYOUT_DIR)/$(DESIGN_NAME).def \
	  -rd gds=$(LAYOUT_DIR)/$(DESIGN_NAME).gds -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" -rd top=$(DESIGN_NAME) \
	  > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/gds.log; exit 1; }
	grep '^gds:' $(LAYOUT_DIR)/gds.log
	touch $(LAYOUT_DIR)/key.gds.$(GDS_KEY)

# ---------------------------------------------------------------------------
# Checks, timing and picture of the placed design
# ---------------------------------------------------------------------------

$(CHECK_STAMP): $(PLACE_STAMP)
	$(call layout_stage,check_floorplan,scripts/check_floorplan.tcl,$(CHECK_KEY))
	grep -E '^(PASS|FAIL|check_floorplan:)' $(LAYOUT_DIR)/check_floorplan.log

$(TIMING_STAMP): $(PLACE_STAMP)
	$(call openroad_step,place_timing,flow/place_timing.tcl,$(TIMING_KEY))
	cat $(LAYOUT_DIR)/place_timing.rpt | head -n 12

$(PICTURE_STAMP): $(PLACE_STAMP)
	$(call openroad_step,picture,scripts/picture.tcl,$(PICTURE_KEY))

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: floorplan scan pdn place cts route eco gds check-floorplan layout-timing layout-picture \
        layout
floorplan:       $(FLOORPLAN_STAMP)
scan:            $(SCAN_STAMP)
pdn:             $(PDN_STAMP)
place:           $(PLACE_STAMP)
cts:             $(CTS_STAMP)
route:           $(ROUTE_STAMP)
eco:             $(ECO_STAMP)
gds:             $(GDS_STAMP)
check-floorplan: $(CHECK_STAMP)
layout-timing:   $(TIMING_STAMP)
layout-picture:  $(PICTURE_STAMP)
layout:          check-floorplan layout-timing layout-picture gds
