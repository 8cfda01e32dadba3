# ===========================================================================
# rules.mk : clock-trunk and reserved-track reports of the routed block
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

TRUNKS_STAMP   := $(LAYOUT_DIR)/key.report_trunks.$(TRUNKS_KEY)
RESERVED_STAMP := $(LAYOUT_DIR)/key.report_reserved.$(RESERVED_KEY)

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

.PHONY: report-trunks report-reserved
report-trunks:   $(TRUNKS_STAMP)
report-reserved: $(RESERVED_STAMP)
