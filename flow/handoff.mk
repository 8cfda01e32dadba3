# ===========================================================================
# handoff.mk : views of the routed block for chip integration
# ===========================================================================

HANDOFF_DIR     ?= build/handoff
HANDOFF_DB      ?= $(LAYOUT_DIR)/$(DESIGN_NAME).odb
HANDOFF_GDS     ?= $(LAYOUT_DIR)/$(DESIGN_NAME).gds
HANDOFF_CHAINS  ?= $(LAYOUT_DIR)/scan_chains.txt
HANDOFF_SPARES  ?= $(LAYOUT_DIR)/$(DESIGN_NAME)_spares.csv
HANDOFF_MAP     ?=
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
VIEWS_DIR       ?= views
STA             ?= sta
PYTHON          ?= python3

# Expanded here, because the steps below run with LAYOUT_DIR set to the
# hand-off folder.
HANDOFF_DB     := $(HANDOFF_DB)
HANDOFF_DEF    := $(basename $(HANDOFF_DB)).def
HANDOFF_GDS    := $(HANDOFF_GDS)
HANDOFF_CHAINS := $(HANDOFF_CHAINS)
HANDOFF_SPARES := $(HANDOFF_SPARES)
HANDOFF_MAP    := $(HANDOFF_MAP)

# constraints of the timing views
HANDOFF_SDC := $(HANDOFF_DIR)/timing_view.sdc

HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DEF=$(HANDOFF_DEF) \
              HANDOFF_SDC=$(HANDOFF_SDC)

# Small views, committed under VIEWS_DIR, and the large ones, listed
# there. The current release's views lie in views/, and those of earlier
# releases under views/release-N. An ECO release adds its mapping table
# as HANDOFF_MAP.
MAP_VIEW    := $(if $(HANDOFF_MAP),$(notdir $(HANDOFF_MAP)))
SMALL_VIEWS := $(DESIGN_NAME).lef $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_NAME)_$(corner).lib) \
               $(foreach mode,$(HANDOFF_MODES),$(DESIGN_NAME)_$(mode).sdc) \
               $(DESIGN_NAME)_spares.csv $(MAP_VIEW)
LARGE_VIEWS := $(DESIGN_NAME).gds $(DESIGN_NAME).def $(DESIGN_NAME).v $(DESIGN_NAME)_power.v \
               $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_NAME)_$(corner).spef) \
               $(DESIGN_NAME)_scan_chains.txt
VIEWS_MANIFEST := $(VIEWS_DIR)/large_views.txt

# ---------------------------------------------------------------------------
# Keys
# ---------------------------------------------------------------------------

# The flow's own database follows the layout's stage keys. Any other one
# given as HANDOFF_DB is hashed, with its DEF, the GDS, the chain list, the
# spare table and the mapping table, when make reads this file.
ifeq ($(HANDOFF_DB),$(LAYOUT_DIR)/$(DESIGN_NAME).odb)
HANDOFF_INPUT_KEY := $(GDS_KEY)
HANDOFF_LAYOUT    := $(GDS_STAMP)
else
HANDOFF_INPUT_KEY := $(call stage_key,$(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_CHAINS) \
                       $(HANDOFF_SPARES) $(HANDOFF_MAP),)
HANDOFF_LAYOUT    :=
endif

HANDOFF_SCRIPTS := flow/layout_setup.tcl flow/resistance.tcl $(LAYOUT_HOOKS) flow/handoff_setup.tcl
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>&1 | head -n 1)
STA_VERSION      := $(shell $(STA) -version 2>&1 | head -n 1)

COPY_KEY       := $(call stage_key,$(FUNC_SDC) scripts/handoff_gds.py,$(HANDOFF_INPUT_KEY))
ABSTRACT_KEY   := $(call stage_key,$(HANDOFF_SCRIPTS) flow/abstract.tcl, \
                    $(HANDOFF_INPUT_KEY) $(PNR_VERSION))
LEF_CHECK_KEY  := $(call stage_key,flow/check_abstract.tcl,$(ABSTRACT_KEY) $(OPENROAD_VERSION))
GDS_CHECK_KEY  := $(call stage_key,scripts/check_gds.py,$(COPY_KEY) $(ABSTRACT_KEY) \
                    $(KLAYOUT_VERSION))
NET_CHECK_KEY  := $(call stage_key,scripts/check_netlist.py scripts/scan_chains.py, \
                    $(COPY_KEY) $(ABSTRACT_KEY))

COPY_STAMP      := $(HANDOFF_DIR)/key.copy.$(COPY_KEY)
ABSTRACT_STAMP  := $(HANDOFF_DIR)/key.abstract.$(ABSTRACT_KEY)
LEF_CHECK_STAMP := $(HANDOFF_DIR)/key.check_abstract.$(LEF_CHECK_KEY)
GDS_CHECK_STAMP := $(HANDOFF_DIR)/key.check_gds.$(GDS_CHECK_KEY)
NET_CHECK_STAMP := $(HANDOFF_DIR)/key.check_netlist.$(NET_CHECK_KEY)

# The router's and OpenROAD's steps log, time and stamp in the hand-off
# folder, not in the layout's.
$(ABSTRACT_STAMP) $(LEF_CHECK_STAMP): private LAYOUT_DIR := $(HANDOFF_DIR)
$(ABSTRACT_STAMP) $(LEF_CHECK_STAMP): private LAYOUT_ENV += $(HANDOFF_ENV)

# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------

# The GDS is copied with fixed dates, so that it changes only with the
# layout. The views' SDC has no set_driving_cell, because write_timing_model
# counts the clock port's driver into every arc. The spare table keeps the
# first line that names the step that wrote it.
$(COPY_STAMP): | $(HANDOFF_LAYOUT)
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/key.copy.*
	$(PYTHON) scripts/handoff_gds.py $(HANDOFF_GDS) $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	cp $(HANDOFF_DEF) $(HANDOFF_DIR)/$(DESIGN_NAME).def
	cp $(HANDOFF_CHAINS) $(HANDOFF_DIR)/$(DESIGN_NAME)_scan_chains.txt
	head -n 1 $(HANDOFF_SPARES) | grep -q '^# $(DESIGN_NAME)_spares.csv : .*written by '
	cp $(HANDOFF_SPARES) $(HANDOFF_DIR)/$(DESIGN_NAME)_spares.csv
	$(if $(HANDOFF_MAP),cp $(HANDOFF_MAP) $(HANDOFF_DIR)/$(MAP_VIEW))
	sed -e '/^[[:space:]]*set_driving_cell[[:space:]]/d' $(FUNC_SDC) > $(HANDOFF_SDC)
	! grep -n 'set_driving_cell' $(HANDOFF_SDC)
	touch $@

# ---------------------------------------------------------------------------
# Abstract and netlists
# ---------------------------------------------------------------------------

# pfl_linker.lef with the reserved Metal5 groups open, abstract_raw.lef as
# the router wrote it, and pfl_linker.v and pfl_linker_power.v without
# fillers
$(ABSTRACT_STAMP): | $(HANDOFF_LAYOUT)
	$(call layout_stage,abstract,flow/abstract.tcl,$(ABSTRACT_KEY))
	grep '^abstract:' $(HANDOFF_DIR)/abstract.log

$(LEF_CHECK_STAMP): $(ABSTRACT_STAMP) $(COPY_STAMP)
	$(call openroad_step,check_abstract,flow/check_abstract.tcl,$(LEF_CHECK_KEY))
	sed -n '/^check_abstract:/,$$p' $(HANDOFF_DIR)/check_abstract.log

$(GDS_CHECK_STAMP): $(ABSTRACT_STAMP) $(COPY_STAMP)
	rm -f $(HANDOFF_DIR)/key.check_gds.*
	$(KLAYOUT) -zz -r scripts/check_gds.py -rd gds=$(HANDOFF_DIR)/$(DESIGN_NAME).gds \
	  -rd lef=$(HANDOFF_DIR)/$(DESIGN_NAME).lef -rd def_file=$(HANDOFF_DIR)/$(DESIGN_NAME).def \
	  > $(HANDOFF_DIR)/check_gds.log 2>&1 || { tail -n 40 $(HANDOFF_DIR)/check_gds.log; exit 1; }
	cat $(HANDOFF_DIR)/check_gds.log
	touch $@

# The chains are traced through the hand-off netlist from each scan_out
# back to its scan_in.
$(NET_CHECK_STAMP): $(ABSTRACT_STAMP) $(COPY_STAMP)
	rm -f $(HANDOFF_DIR)/key.check_netlist.*
	$(PYTHON) scripts/check_netlist.py --netlist $(HANDOFF_DIR)/$(DESIGN_NAME).v \
	  --power $(HANDOFF_DIR)/$(DESIGN_NAME)_power.v --def $(HANDOFF_DIR)/$(DESIGN_NAME).def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS) \
	  > $(HANDOFF_DIR)/check_netlist.log 2>&1 || { tail -n 40 $(HANDOFF_DIR)/check_netlist.log; exit 1; }
	$(PYTHON) scripts/scan_chains.py --netlist $(HANDOFF_DIR)/$(DESIGN_NAME).v \
	  --chains $(HANDOFF_DIR)/$(DESIGN_NAME)_scan_chains.txt \
	  --include $(HANDOFF_DIR)/scan_chains.svh \
	  >> $(HANDOFF_DIR)/check_netlist.log 2>&1 || { tail -n 40 $(HANDOFF_DIR)/check_netlist.log; exit 1; }
	cat $(HANDOFF_DIR)/check_netlist.log
	touch $@

HANDOFF_STAMPS := $(COPY_STAMP) $(ABSTRACT_STAMP) $(LEF_CHECK_STAMP) $(GDS_CHECK_STAMP) \
                  $(NET_CHECK_STAMP)

# ---------------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------------

# pfl_linker_CORNER.spef and pfl_linker_CORNER.lib, one session a corner.
# The check reads them back with the netlist, and the arcs check times a
# few ports through the view in OpenSTA against the netlist's own timing.
define timing_view_rules
VIEW_KEY_$(1)         := $$(call stage_key,$$(HANDOFF_SCRIPTS) flow/timing_view.tcl \
                           /opt/signoff/sdc.tcl,$$(COPY_KEY) $$(PNR_VERSION) $(1))
VIEW_CHECK_KEY_$(1)   := $$(call stage_key,flow/check_timing_view.tcl flow/handoff_arcs.tcl, \
                           $$(VIEW_KEY_$(1)) $$(ABSTRACT_KEY) $$(OPENROAD_VERSION))
ARCS_CHECK_KEY_$(1)   := $$(call stage_key,flow/check_timing_arcs.tcl flow/handoff_arcs.tcl, \
                           $$(VIEW_CHECK_KEY_$(1)) $$(STA_VERSION))
VIEW_STAMP_$(1)       := $$(HANDOFF_DIR)/key.timing_$(1).$$(VIEW_KEY_$(1))
VIEW_CHECK_STAMP_$(1) := $$(HANDOFF_DIR)/key.check_timing_$(1).$$(VIEW_CHECK_KEY_$(1))
ARCS_CHECK_STAMP_$(1) := $$(HANDOFF_DIR)/key.check_arcs_$(1).$$(ARCS_CHECK_KEY_$(1))

$$(VIEW_STAMP_$(1)) $$(VIEW_CHECK_STAMP_$(1)): private LAYOUT_DIR := $$(HANDOFF_DIR)
$$(VIEW_STAMP_$(1)) $$(VIEW_CHECK_STAMP_$(1)): private LAYOUT_ENV += $$(HANDOFF_ENV) \
                                                 HANDOFF_CORNER=$(1)

$$(VIEW_STAMP_$(1)): $$(COPY_STAMP)
	$$(call layout_stage,timing_$(1),flow/timing_view.tcl,$$(VIEW_KEY_$(1)))
	grep -A2 '^timing_view: $(1)' $$(HANDOFF_DIR)/timing_$(1).log

$$(VIEW_CHECK_STAMP_$(1)): $$(VIEW_STAMP_$(1)) $$(ABSTRACT_STAMP)
	$$(call openroad_step,check_timing_$(1),flow/check_timing_view.tcl,$$(VIEW_CHECK_KEY_$(1)))
	sed -n '/^check_timing_view:/,$$$$p' $$(HANDOFF_DIR)/check_timing_$(1).log

$$(ARCS_CHECK_STAMP_$(1)): $$(VIEW_CHECK_STAMP_$(1))
	rm -f $$(HANDOFF_DIR)/key.check_arcs_$(1).*
	HANDOFF_DIR=$$(HANDOFF_DIR) HANDOFF_CORNER=$(1) $$(STA) -no_init -exit \
	  flow/check_timing_arcs.tcl > $$(HANDOFF_DIR)/check_arcs_$(1).log 2>&1 \
	  || { tail -n 40 $$(HANDOFF_DIR)/check_arcs_$(1).log; \
	       grep -Eq '^timing_arcs_$(1)[[:space:]]' signoff/pending || exit 1; \
	       echo "check_timing_arcs: $(1) fails, listed in signoff/pending under timing_arcs_$(1)"; }
	sed -n '/^check_timing_arcs:/,$$$$p' $$(HANDOFF_DIR)/check_arcs_$(1).log
	if grep -q '^PASS timing arcs' $$(HANDOFF_DIR)/check_arcs_$(1).log; then touch $$@; fi

HANDOFF_STAMPS += $$(VIEW_STAMP_$(1)) $$(VIEW_CHECK_STAMP_$(1)) $$(ARCS_CHECK_STAMP_$(1))
VIEW_STAMPS    += $$(VIEW_STAMP_$(1))
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_view_rules,$(corner))))

# ---------------------------------------------------------------------------
# Constraints for the chip
# ---------------------------------------------------------------------------

# pfl_linker_MODE.sdc: the mode's SDC with the sign-off helper resolved to
# the register nearest the mean clock arrival at all three corners, so that
# it reads without the helper. It is read back at all three corners.
define chip_sdc_rules
SDC_KEY_$(1)         := $$(call stage_key,$$(HANDOFF_SCRIPTS) flow/handoff_sdc.tcl $(2) \
                          /opt/signoff/sdc.tcl,$$(ABSTRACT_KEY) $$(VIEW_KEY_slow) \
                          $$(VIEW_KEY_typ) $$(VIEW_KEY_fast) $$(OPENROAD_VERSION) $(1))
SDC_CHECK_KEY_$(1)   := $$(call stage_key,flow/check_sdc.tcl,$$(SDC_KEY_$(1)))
SDC_STAMP_$(1)       := $$(HANDOFF_DIR)/key.sdc_$(1).$$(SDC_KEY_$(1))
SDC_CHECK_STAMP_$(1) := $$(HANDOFF_DIR)/key.check_sdc_$(1).$$(SDC_CHECK_KEY_$(1))

$$(SDC_STAMP_$(1)) $$(SDC_CHECK_STAMP_$(1)): private LAYOUT_DIR := $$(HANDOFF_DIR)
$$(SDC_STAMP_$(1)) $$(SDC_CHECK_STAMP_$(1)): private LAYOUT_ENV += $$(HANDOFF_ENV) \
                                               HANDOFF_MODE=$(1) HANDOFF_MODE_SDC=$(2)

$$(SDC_STAMP_$(1)): $$(ABSTRACT_STAMP) $$(VIEW_STAMPS)
	$$(call openroad_step,sdc_$(1),flow/handoff_sdc.tcl,$$(SDC_KEY_$(1)))
	grep '^handoff_sdc:' $$(HANDOFF_DIR)/sdc_$(1).log

$$(SDC_CHECK_STAMP_$(1)): $$(SDC_STAMP_$(1))
	$$(call openroad_step,check_sdc_$(1),flow/check_sdc.tcl,$$(SDC_CHECK_KEY_$(1)))
	sed -n '/^check_sdc:/,$$$$p' $$(HANDOFF_DIR)/check_sdc_$(1).log

HANDOFF_STAMPS += $$(SDC_STAMP_$(1)) $$(SDC_CHECK_STAMP_$(1))
endef

$(eval $(call chip_sdc_rules,func,$(FUNC_SDC)))
$(eval $(call chip_sdc_rules,shift,$(SHIFT_SDC)))

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: handoff views check-views
handoff: $(HANDOFF_STAMPS)

# The small views are committed under VIEWS_DIR, and the large ones are
# listed there with their sizes and SHA-256 sums.
views: handoff
	mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(HANDOFF_DIR)/,$(SMALL_VIEWS)) $(VIEWS_DIR)/
	$(PYTHON) scripts/handoff_manifest.py write --dir $(HANDOFF_DIR) --manifest $(VIEWS_MANIFEST) \
	  $(LARGE_VIEWS)

# Rebuilds the views where their inputs changed, and compares every view
# with its committed copy or its line in the manifest.
check-views: handoff
	status=0; \
	for view in $(SMALL_VIEWS); do \
	  if cmp -s $(HANDOFF_DIR)/$$view $(VIEWS_DIR)/$$view; then echo "check-views: $$view equal"; \
	  else echo "check-views: FAIL $$view differs from $(VIEWS_DIR)/$$view"; status=1; fi; \
	done; \
	$(PYTHON) scripts/handoff_manifest.py check --dir $(HANDOFF_DIR) --manifest $(VIEWS_MANIFEST) \
	  $(LARGE_VIEWS) || status=1; \
	exit $$status
