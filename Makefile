# ===========================================================================
# Makefile : build and check targets of pfl_linker
# ===========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:

comma := ,

CONFIG := signoff/pfl_linker.toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# A stage's key is a hash over the names and contents of its input files and
# over words such as options and versions. The stage leaves a file named
# after its key in its output folder, and reruns only when the key changes,
# never because of file dates, so a restored build/ is reused.
stage_key = $(shell { printf '%s\n' '$(strip $(2))'; for f in $(sort $(1)); do \
              echo "$$f"; cat "$$f" 2>/dev/null || echo missing; done; } \
              | sha256sum | cut -c1-16)

# the flow's final database and DEF, read by the equivalence, scan and rule steps
LAYOUT_NETLIST_STAGE := gds
FINAL_DEF            := build/layout/pfl_linker.def

include flow/config.mk
include tools/tools.mk
include flow/layout.mk
include flow/rules.mk
include flow/reports.mk
include flow/pictures.mk
include flow/handoff.mk
include tests/bad_inputs.mk

PLACED_DEF ?= $(LAYOUT_DIR)/4_place.def

.PHONY: ci synth equiv early bench mutants signoff layout-signoff

# ---------------------------------------------------------------------------
# Test command
# ---------------------------------------------------------------------------

# Each step runs in a make of its own, so that the later ones read the
# layout that the earlier ones wrote. A project check may fail only while
# signoff/pending lists its key, and a sign-off check only while it lists
# the item; the sign-off command applies its own pending rows.
ci:
	$(MAKE) bench mutants fault-bench regs-bench synth place early equiv
	$(MAKE) gds
	$(MAKE) layout-signoff equiv-layout
	$(call project_check,check-floorplan,floorplan_check)
	$(call project_check,check-padding,padding)
	$(call project_check,reset-sim,reset_sim)
	$(call project_check,scan-sim,scan_shift)
	$(call project_check,report-trunks,clock_trunks)
	$(call project_check,report-reserved,reserved_tracks)
	$(call project_check,layout-reset-sim,layout_reset_sim)
	$(call project_check,capacity-bench,neutral_capacity)
	$(MAKE) --no-print-directory layout-fault-bench

project_check = $(MAKE) --no-print-directory $(1) || { grep -Eq '^$(2)[[:space:]]' signoff/pending \
                && echo "$(1): fails, listed in signoff/pending under $(2)"; }

# ---------------------------------------------------------------------------
# Synthesis and equivalence
# ---------------------------------------------------------------------------

synth: $(SYNTH_STAMP)

equiv: $(EQUIV_STAMP)

# ---------------------------------------------------------------------------
# Sign-off runs
# ---------------------------------------------------------------------------

FUNCTION_INPUTS := design.json $(CONFIG) signoff/pfl_linker.limits.toml \
                   $(RTL_FILES) $(shell find tb tests model -type f 2>/dev/null)
SIGNOFF_VERSION := $(shell signoff --version 2>&1 | head -n 1)
FUNCTION_KEY    := $(call stage_key,$(FUNCTION_INPUTS),$(SIGNOFF_VERSION))

bench: build/signoff/bench/key.$(FUNCTION_KEY)

build/signoff/bench/key.$(FUNCTION_KEY):
	signoff run $(CONFIG) --only lock,design,bench,coverage --out $(@D)
	touch $@

mutants: build/signoff/mutants/key.$(FUNCTION_KEY)

build/signoff/mutants/key.$(FUNCTION_KEY):
	signoff run $(CONFIG) --only mutants --out $(@D)
	touch $@

# Judged on the placed layout once it exists, else on the netlist. The key
# is taken here, as placement may have run earlier in the same call.
EARLY_DIR    := build/signoff/early
EARLY_INPUTS := $(CONFIG) signoff/pfl_linker.limits.toml $(FUNC_SDC) $(SHIFT_SDC)

early: synth
	input=$(SYNTH_NETLIST); \
	if [ -f $(PLACED_DEF) ]; then input=$(PLACED_DEF); fi; \
	key=$$(cat $$input $(EARLY_INPUTS) | sha256sum | cut -c1-16); \
	if [ -f $(EARLY_DIR)/key.$$key ]; then echo "early: $$input judged before"; exit 0; fi; \
	signoff run $(CONFIG) --early $$input --out $(EARLY_DIR); \
	touch $(EARLY_DIR)/key.$$key

# The sign-off groups that judge a routed layout, run on every landing:
# placement, macros, supply, routing, antennas, parasitics, timing and
# constraints. The whole run adds the decks, power and the netlist checks.
LAYOUT_GROUPS := placement,macros,grid,routing,antenna,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

layout-signoff: gds
	signoff run $(CONFIG) --only $(LAYOUT_GROUPS) --out build/signoff/layout

# Everything from a clean checkout: the layout to GDS, the hand-off views
# that the sign-off compares with their committed copies, the whole
# sign-off, and the project's own checks, each under its pending key while
# it fails. The power and drop of the memory test follow.
signoff: synth layout handoff
	signoff run $(CONFIG) --out build/signoff/pfl_linker
	$(MAKE) --no-print-directory fault-bench fault-bench-nofault regs-bench layout-fault-bench
	$(call project_check,check-floorplan,floorplan_check)
	$(call project_check,check-padding,padding)
	$(call project_check,reset-sim,reset_sim)
	$(call project_check,scan-sim,scan_shift)
	$(call project_check,report-trunks,clock_trunks)
	$(call project_check,report-reserved,reserved_tracks)
	$(call project_check,layout-reset-sim,layout_reset_sim)
	$(call project_check,capacity-bench,neutral_capacity)
	$(MAKE) --no-print-directory mbist-power

# ---------------------------------------------------------------------------
# Memory test power
# ---------------------------------------------------------------------------

# Power and static drop of the layout on the bench's memory test run
MBIST_CONFIG := signoff/pfl_linker_mbist.toml

.PHONY: mbist-power
mbist-power: gds
	signoff run $(MBIST_CONFIG) --only power,ir --out build/signoff/pfl_linker_mbist

# ---------------------------------------------------------------------------
# Pin positions
# ---------------------------------------------------------------------------

# Releases 1.3 to 2.3 kept every pin of release 1.3 in place, and this
# target compares an abstract with that one. Release 3.0 has the larger
# outline that the specification's floorplan section derives, so its pins
# stand elsewhere on the same edges, and neither CI nor make signoff runs
# the comparison. The abstract of release 3.0 is held to its committed
# copy by the sign-off. Only the abstract is written here, not the timing
# views.
PINS_REFERENCE ?= views/release-1.3/$(DESIGN_NAME).lef

.PHONY: check-pins
check-pins: $(ABSTRACT_STAMP)
	$(PYTHON) scripts/check_pins.py $(HANDOFF_DIR)/$(DESIGN_NAME).lef --reference $(PINS_REFERENCE)
