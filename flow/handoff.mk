# ===========================================================================
# handoff.mk : views of the routed block for chip integration
# ===========================================================================

HANDOFF_DIR     ?= build/handoff
HANDOFF_DB      ?= $(LAYOUT_DIR)/$(DESIGN_NAME).odb
HANDOFF_GDS     ?= $(LAYOUT_DIR)/$(DESIGN_NAME).gds
HANDOFF_CORNERS := slow typ fast

# Expanded here, because the steps below run with LAYOUT_DIR set to the
# hand-off folder.
HANDOFF_DB  := $(HANDOFF_DB)
HANDOFF_DEF := $(basename $(HANDOFF_DB)).def
HANDOFF_GDS := $(HANDOFF_GDS)

# constraints of the timing views
HANDOFF_SDC := $(HANDOFF_DIR)/timing_view.sdc

HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DEF=$(HANDOFF_DEF) \
              HANDOFF_SDC=$(HANDOFF_SDC)

# ---------------------------------------------------------------------------
# Keys
# ---------------------------------------------------------------------------

# The flow's own database follows the layout's stage keys. Any other one
# given as HANDOFF_DB is hashed, with its DEF and the GDS, when make reads
# this file.
ifeq ($(HANDOFF_DB),$(LAYOUT_DIR)/$(DESIGN_NAME).odb)
HANDOFF_INPUT_KEY := $(GDS_KEY)
HANDOFF_LAYOUT    := $(GDS_STAMP)
else
HANDOFF_INPUT_KEY := $(call stage_key,$(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS),)
HANDOFF_LAYOUT    :=
endif

HANDOFF_SCRIPTS := flow/layout_setup.tcl flow/handoff_setup.tcl

COPY_KEY       := $(call stage_key,$(FUNC_SDC) $(SHIFT_SDC),$(HANDOFF_INPUT_KEY))
ABSTRACT_KEY   := $(call stage_key,$(HANDOFF_SCRIPTS) flow/abstract.tcl, \
                    $(HANDOFF_INPUT_KEY) $(PNR_VERSION))
LEF_CHECK_KEY  := $(call stage_key,flow/check_abstract.tcl,$(ABSTRACT_KEY) $(COPY_KEY))

COPY_STAMP      := $(HANDOFF_DIR)/key.copy.$(COPY_KEY)
ABSTRACT_STAMP  := $(HANDOFF_DIR)/key.abstract.$(ABSTRACT_KEY)
LEF_CHECK_STAMP := $(HANDOFF_DIR)/key.check_abstract.$(LEF_CHECK_KEY)

# The router's and OpenROAD's steps log, time and stamp in the hand-off
# folder, not in the layout's.
$(ABSTRACT_STAMP) $(LEF_CHECK_STAMP): private LAYOUT_DIR := $(HANDOFF_DIR)
$(ABSTRACT_STAMP) $(LEF_CHECK_STAMP): private LAYOUT_ENV += $(HANDOFF_ENV)

# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------

# The views' SDC has no set_driving_cell, because write_timing_model counts
# the clock port's driver into every arc.
$(COPY_STAMP): | $(HANDOFF_LAYOUT)
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/key.copy.*
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	cp $(FUNC_SDC) $(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc
	cp $(SHIFT_SDC) $(HANDOFF_DIR)/$(DESIGN_NAME)_shift.sdc
	sed -e '/^[[:space:]]*set_driving_cell[[:space:]]/d' $(FUNC_SDC) > $(HANDOFF_SDC)
	! grep -n 'set_driving_cell' $(HANDOFF_SDC)
	touch $@

# ---------------------------------------------------------------------------
# Abstract and netlist
# ---------------------------------------------------------------------------

# pfl_linker.lef with the reserved Metal5 groups open, abstract_raw.lef as
# the router wrote it, and pfl_linker.v without fillers
$(ABSTRACT_STAMP): | $(HANDOFF_LAYOUT)
	$(call layout_stage,abstract,flow/abstract.tcl,$(ABSTRACT_KEY))
	grep '^abstract:' $(HANDOFF_DIR)/abstract.log

# The copies must still equal the flow's files.
$(LEF_CHECK_STAMP): $(ABSTRACT_STAMP) $(COPY_STAMP)
	cmp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	cmp $(FUNC_SDC) $(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc
	cmp $(SHIFT_SDC) $(HANDOFF_DIR)/$(DESIGN_NAME)_shift.sdc
	$(call openroad_step,check_abstract,flow/check_abstract.tcl,$(LEF_CHECK_KEY))
	sed -n '/^check_abstract:/,$$p' $(HANDOFF_DIR)/check_abstract.log

# ---------------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------------

# pfl_linker_CORNER.spef and pfl_linker_CORNER.lib, one session a corner,
# each read back with the netlist.
define timing_view_rules
VIEW_KEY_$(1)         := $$(call stage_key,$$(HANDOFF_SCRIPTS) flow/timing_view.tcl \
                           /opt/signoff/sdc.tcl,$$(COPY_KEY) $$(PNR_VERSION) $(1))
VIEW_CHECK_KEY_$(1)   := $$(call stage_key,flow/check_timing_view.tcl, \
                           $$(VIEW_KEY_$(1)) $$(ABSTRACT_KEY))
VIEW_STAMP_$(1)       := $$(HANDOFF_DIR)/key.timing_$(1).$$(VIEW_KEY_$(1))
VIEW_CHECK_STAMP_$(1) := $$(HANDOFF_DIR)/key.check_timing_$(1).$$(VIEW_CHECK_KEY_$(1))

$$(VIEW_STAMP_$(1)) $$(VIEW_CHECK_STAMP_$(1)): private LAYOUT_DIR := $$(HANDOFF_DIR)
$$(VIEW_STAMP_$(1)) $$(VIEW_CHECK_STAMP_$(1)): private LAYOUT_ENV += $$(HANDOFF_ENV) \
                                                 HANDOFF_CORNER=$(1)

$$(VIEW_STAMP_$(1)): $$(COPY_STAMP)
	$$(call layout_stage,timing_$(1),flow/timing_view.tcl,$$(VIEW_KEY_$(1)))
	grep -A2 '^timing_view: $(1)' $$(HANDOFF_DIR)/timing_$(1).log

$$(VIEW_CHECK_STAMP_$(1)): $$(VIEW_STAMP_$(1)) $$(ABSTRACT_STAMP)
	$$(call openroad_step,check_timing_$(1),flow/check_timing_view.tcl,$$(VIEW_CHECK_KEY_$(1)))
	sed -n '/^check_timing_view:/,$$$$p' $$(HANDOFF_DIR)/check_timing_$(1).log

HANDOFF_STAMPS += $$(VIEW_STAMP_$(1)) $$(VIEW_CHECK_STAMP_$(1))
endef

HANDOFF_STAMPS := $(COPY_STAMP) $(ABSTRACT_STAMP) $(LEF_CHECK_STAMP)
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_view_rules,$(corner))))

# ---------------------------------------------------------------------------
# Target
# ---------------------------------------------------------------------------

.PHONY: handoff
handoff: $(HANDOFF_STAMPS)
