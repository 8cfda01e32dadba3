# ===========================================================================
# rules.mk : rule reports and padding check of the routed block
# ===========================================================================

FINAL_DEF ?= $(LAYOUT_DIR)/6_final.def

# ---------------------------------------------------------------------------
# Keys
# ---------------------------------------------------------------------------

# The routed DEF is hashed once, when make reads this file. A DEF that is
# rewritten later in the same call is judged again by the next call.
FINAL_DEF_KEY := $(call stage_key,$(FINAL_DEF),)
TRUNKS_KEY    := $(call stage_key,scripts/report_clock_trunks.tcl,$(FINAL_DEF_KEY))
RESERVED_KEY  := $(call stage_key,scripts/report_reserved_tracks.tcl,$(FINAL_DEF_KEY))
PADDING_KEY   := $(call stage_key,scripts/check_padding.tcl,$(FINAL_DEF_KEY))

TRUNKS_STAMP   := $(LAYOUT_DIR)/key.report_trunks.$(TRUNKS_KEY)
RESERVED_STAMP := $(LAYOUT_DIR)/key.report_reserved.$(RESERVED_KEY)
PADDING_STAMP  := $(LAYOUT_DIR)/key.check_padding.$(PADDING_KEY)

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# Each report ends with a PASS or FAIL line and exits non-zero on FAIL, so
# a failed report leaves no key behind.
$(TRUNKS_STAMP) $(RESERVED_STAMP): export REPORT_DEF := $(FINAL_DEF)

$(TRUNKS_STAMP):
	$(call layout_stage,report_trunks,scripts/report_clock_trunks.tcl,$(TRUNKS_KEY))
	sed -n '/^clock trunks:/,$$p' $(LAYOUT_DIR)/report_trunks.log

$(RESERVED_STAMP):
	$(call layout_stage,report_reserved,scripts/report_reserved_tracks.tcl,$(RESERVED_KEY))
	sed -n '/^reserved tracks:/,$$p' $(LAYOUT_DIR)/report_reserved.log

# Padding is checked on the final DEF, since every later stage legalizes
# again after placement.
$(PADDING_STAMP): export CHECK_DEF := $(FINAL_DEF)

$(PADDING_STAMP):
	$(call layout_stage,check_padding,scripts/check_padding.tcl,$(PADDING_KEY))
	grep -E '^(PASS|FAIL) padding' $(LAYOUT_DIR)/check_padding.log

.PHONY: report-trunks report-reserved check-padding
report-trunks:   $(TRUNKS_STAMP)
report-reserved: $(RESERVED_STAMP)
check-padding:   $(PADDING_STAMP)

# ---------------------------------------------------------------------------
# The kit's extra DRC rules
# ---------------------------------------------------------------------------

# The sign-off leaves the deck's extra rules out at this size: they run on
# one core for over two hours. This target runs them on the final GDS,
# outside CI, with the kit's grid, angle, forbidden-layer and pin tables
# beside them, and sorts the markers by rule and by the cell or macro they
# lie in. It fails on a marker in the block's own wiring, and when the
# deck's run did not end.
DRC_EXTRA_DIR := build/drc_extra
KIT_DRC       := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
KIT_PYTHON    ?= $(or $(PYTHON_EXE),python3)

.PHONY: drc-extra
drc-extra: $(GDS_STAMP)
	$(call drc_extra,$(LAYOUT_DIR),$(DRC_EXTRA_DIR))

# layout folder with DESIGN_NAME.gds and .def, output folder
define drc_extra
	rm -rf $(2)
	mkdir -p $(2)
	-/usr/bin/time -f "drc_extra: %e s, %M kB" -o $(2)/drc.time \
	  $(KIT_PYTHON) $(KIT_DRC) --path=$(abspath $(1))/$(DESIGN_NAME).gds \
	  --topcell=$(DESIGN_NAME) --run_dir=$(abspath $(2))/run --mp=4 \
	  --no_feol --no_beol --no_density > $(2)/drc.log 2>&1
	grep -q 'Total DRC Run time' $(2)/drc.log
	python3 scripts/drc_markers.py --run-dir $(2)/run \
	  --def $(1)/$(DESIGN_NAME).def $(addprefix --lef ,$(MACRO_LEFS)) \
	  --top $(DESIGN_NAME) | tee $(2)/markers.txt
endef
