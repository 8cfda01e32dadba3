# ===========================================================================
# bad_inputs.mk : every hand-off and rule check run on a bad input
# ===========================================================================

BAD_DIR     ?= build/bad_inputs
BAD_THREADS ?= 4
BAD_CORNER  := fast
BAD_MODE    := func
BAD_TOOLS   := tests/bad_inputs

BAD_HANDOFF := $(HANDOFF_DIR)/$(DESIGN_NAME)
BAD_LEFS    := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS)

# Each case writes into a folder of its own, which stands in for the
# hand-off or layout folder of the check, with links to the untouched views.
bad_env = LAYOUT_DIR=$(BAD_DIR)/$(1) LAYOUT_HOOKS=$(LAYOUT_HOOKS) LAYOUT_THREADS=$(BAD_THREADS) \
          FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) QT_QPA_PLATFORM=offscreen

bad_handoff_env = $(call bad_env,$(1)) HANDOFF_DIR=$(BAD_DIR)/$(1) HANDOFF_DB=$(HANDOFF_DB) \
                  HANDOFF_DEF=$(BAD_HANDOFF).def HANDOFF_SDC=$(HANDOFF_SDC)

bad_links = mkdir -p $(BAD_DIR)/$(1) && ln -sf $(abspath $(2)) $(BAD_DIR)/$(1)/

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

check_abstract = $(call bad_handoff_env,$(1)) $(OPENROAD) -no_init -exit flow/check_abstract.tcl

BAD_CASES := bad-abstract
bad-abstract: BAD_CHECK  := check_abstract
bad-abstract: BAD_CASE   := pin cand_data[0] moved 1 um along its edge
bad-abstract: BAD_EXPECT := check_abstract: fault: pin cand_data\[0\] has shapes
bad-abstract: BAD_INPUTS := $(addprefix $(BAD_HANDOFF),.lef .def) \
                            $(HANDOFF_DIR)/abstract_raw.lef $(HANDOFF_DIR)/metal5_shapes.txt
bad-abstract: BAD_GOOD    = $(call bad_links,abstract/untouched,$(BAD_HANDOFF).lef \
                              $(HANDOFF_DIR)/abstract_raw.lef $(HANDOFF_DIR)/metal5_shapes.txt) && \
                            $(call check_abstract,abstract/untouched)
bad-abstract: BAD_MAKE    = $(call bad_links,abstract,$(HANDOFF_DIR)/abstract_raw.lef \
                              $(HANDOFF_DIR)/metal5_shapes.txt) && \
                            $(PYTHON) $(BAD_TOOLS)/corrupt_lef.py $(BAD_HANDOFF).lef \
                              $(BAD_DIR)/abstract/$(DESIGN_NAME).lef --pin 'cand_data[0]' --dy 1
bad-abstract: BAD_RUN     = $(call check_abstract,abstract)

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

check_gds = $(KLAYOUT) -zz -r scripts/check_gds.py -rd gds=$(strip $(1)) -rd lef=$(BAD_HANDOFF).lef \
            -rd def_file=$(BAD_HANDOFF).def

BAD_CASES += bad-gds-label bad-gds-chip-layer
bad-gds-label bad-gds-chip-layer: BAD_CHECK  := check_gds
bad-gds-label bad-gds-chip-layer: BAD_INPUTS := $(addprefix $(BAD_HANDOFF),.gds .lef .def)
bad-gds-label bad-gds-chip-layer: BAD_GOOD    = $(call check_gds,$(BAD_HANDOFF).gds)
bad-gds-label bad-gds-chip-layer: BAD_RUN     = $(call check_gds, \
                                                 $(BAD_DIR)/$(@:bad-%=%)/$(DESIGN_NAME).gds)

bad-gds-label: BAD_CASE   := label of pin cand_data[0] removed
bad-gds-label: BAD_EXPECT := check_gds: fault: pin cand_data\[0\] has no label
bad-gds-label: BAD_MAKE    = $(PYTHON) $(BAD_TOOLS)/corrupt_gds.py $(BAD_HANDOFF).gds \
                               $(BAD_DIR)/gds-label/$(DESIGN_NAME).gds --drop-label 'cand_data[0]'

bad-gds-chip-layer: BAD_CASE   := one box added on TopMetal2
bad-gds-chip-layer: BAD_EXPECT := check_gds: fault: shapes on TopMetal2
bad-gds-chip-layer: BAD_MAKE    = $(PYTHON) $(BAD_TOOLS)/corrupt_gds.py $(BAD_HANDOFF).gds \
                                    $(BAD_DIR)/gds-chip-layer/$(DESIGN_NAME).gds --add-box 134/0

# ---------------------------------------------------------------------------
# Netlists and scan chains
# ---------------------------------------------------------------------------

check_netlist = $(PYTHON) scripts/check_netlist.py --netlist $(1) --power $(BAD_HANDOFF)_power.v \
                --def $(BAD_HANDOFF).def --lef $(BAD_LEFS)

BAD_CASES += bad-netlist
bad-netlist: BAD_CHECK  := check_netlist
bad-netlist: BAD_CASE   := one instance deleted
bad-netlist: BAD_EXPECT := check_netlist: fault: sg13g2_\S+ \S+ of the DEF is not in
bad-netlist: BAD_INPUTS := $(addprefix $(BAD_HANDOFF),.v _power.v .def) $(BAD_LEFS)
bad-netlist: BAD_GOOD    = $(call check_netlist,$(BAD_HANDOFF).v)
bad-netlist: BAD_MAKE    = $(PYTHON) $(BAD_TOOLS)/corrupt_netlist.py $(BAD_HANDOFF).v \
                             $(BAD_DIR)/netlist/$(DESIGN_NAME).v --drop-instance
bad-netlist: BAD_RUN     = $(call check_netlist,$(BAD_DIR)/netlist/$(DESIGN_NAME).v)

scan_chains = $(PYTHON) scripts/scan_chains.py --netlist $(1) \
              --chains $(BAD_HANDOFF)_scan_chains.txt --include $(BAD_DIR)/scan/$(2).svh

BAD_CASES += bad-scan
bad-scan: BAD_CHECK  := scan_chains
bad-scan: BAD_CASE   := scan inputs of two flops of chain 0 swapped
bad-scan: BAD_EXPECT := scan_chains: FAIL chain 0:
bad-scan: BAD_INPUTS := $(addprefix $(BAD_HANDOFF),.v _scan_chains.txt)
bad-scan: BAD_GOOD    = $(call scan_chains,$(BAD_HANDOFF).v,untouched)
bad-scan: BAD_MAKE    = $(PYTHON) $(BAD_TOOLS)/corrupt_netlist.py $(BAD_HANDOFF).v \
                          $(BAD_DIR)/scan/$(DESIGN_NAME).v \
                          --swap-scan $(BAD_HANDOFF)_scan_chains.txt
bad-scan: BAD_RUN     = $(call scan_chains,$(BAD_DIR)/scan/$(DESIGN_NAME).v,scan_chains)

# ---------------------------------------------------------------------------
# Timing views, one corner
# ---------------------------------------------------------------------------

BAD_LIB   := $(BAD_HANDOFF)_$(BAD_CORNER).lib
BAD_TIMED := $(BAD_HANDOFF).v $(BAD_HANDOFF)_$(BAD_CORNER).spef

check_timing_view = $(call bad_handoff_env,$(1)) HANDOFF_CORNER=$(BAD_CORNER) \
                    $(OPENROAD) -no_init -exit flow/check_timing_view.tcl

BAD_CASES += bad-timing-view
bad-timing-view: BAD_CHECK  := check_timing_view
bad-timing-view: BAD_CASE   := arcs of port cand_data[0] removed ($(BAD_CORNER))
bad-timing-view: BAD_EXPECT := check_timing_view: fault: port cand_data\[0\] has no arc
bad-timing-view: BAD_INPUTS := $(BAD_LIB) $(BAD_TIMED) $(HANDOFF_SDC)
bad-timing-view: BAD_GOOD    = $(call bad_links,timing-view/untouched,$(BAD_LIB) $(BAD_TIMED)) && \
                               $(call check_timing_view,timing-view/untouched)
bad-timing-view: BAD_MAKE    = $(call bad_links,timing-view,$(BAD_TIMED)) && \
                               $(PYTHON) $(BAD_TOOLS)/corrupt_liberty.py $(BAD_LIB) \
                                 $(BAD_DIR)/timing-view/$(notdir $(BAD_LIB)) \
                                 --pin 'cand_data[0]' --drop-arcs
bad-timing-view: BAD_RUN     = $(call check_timing_view,timing-view)

# The arcs check writes its wrapper next to the view, so the untouched view
# is checked from a folder of links too.
check_arcs = HANDOFF_DIR=$(BAD_DIR)/$(1) HANDOFF_CORNER=$(BAD_CORNER) $(STA) -no_init -exit \
             flow/check_timing_arcs.tcl

BAD_CASES += bad-timing-arcs
bad-timing-arcs: BAD_CHECK  := check_timing_arcs
bad-timing-arcs: BAD_CASE   := delay of the arc to cand_data[0] raised by 0.1 ns ($(BAD_CORNER))
bad-timing-arcs: BAD_EXPECT := ^cand_data\[0\] +max .* over the bound
bad-timing-arcs: BAD_INPUTS := $(BAD_LIB) $(BAD_HANDOFF).v $(HANDOFF_DIR)/arcs_$(BAD_CORNER).txt
bad-timing-arcs: BAD_GOOD    = $(call bad_links,timing-arcs/untouched,$(BAD_LIB) $(BAD_HANDOFF).v \
                                 $(HANDOFF_DIR)/arcs_$(BAD_CORNER).txt) && \
                               $(call check_arcs,timing-arcs/untouched)
bad-timing-arcs: BAD_MAKE    = $(call bad_links,timing-arcs,$(BAD_HANDOFF).v \
                                 $(HANDOFF_DIR)/arcs_$(BAD_CORNER).txt) && \
                               $(PYTHON) $(BAD_TOOLS)/corrupt_liberty.py $(BAD_LIB) \
                                 $(BAD_DIR)/timing-arcs/$(notdir $(BAD_LIB)) --pin 'cand_data[0]' \
                                 --raise-delay 0.1
bad-timing-arcs: BAD_RUN     = $(call check_arcs,timing-arcs)

# ---------------------------------------------------------------------------
# Chip SDC, one mode
# ---------------------------------------------------------------------------

# The check reads the netlist with all three corners' SPEF.
BAD_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(BAD_HANDOFF)_$(corner).spef)
BAD_SDC   := $(BAD_HANDOFF)_$(BAD_MODE).sdc

check_sdc = $(call bad_handoff_env,$(1)) HANDOFF_MODE=$(BAD_MODE) \
            HANDOFF_MODE_SDC=$(if $(filter func,$(BAD_MODE)),$(FUNC_SDC),$(SHIFT_SDC)) \
            $(OPENROAD) -no_init -exit flow/check_sdc.tcl

BAD_CASES += bad-sdc
bad-sdc: BAD_CHECK  := check_sdc
bad-sdc: BAD_CASE   := reference register of clk taken from pclk ($(BAD_MODE))
bad-sdc: BAD_EXPECT := check_sdc: fault: clk (reference .* lies|does not reach)
bad-sdc: BAD_INPUTS := $(BAD_SDC) $(BAD_HANDOFF).v $(BAD_SPEFS)
bad-sdc: BAD_GOOD    = $(call bad_links,sdc/untouched,$(BAD_SDC) $(BAD_HANDOFF).v $(BAD_SPEFS)) && \
                       $(call check_sdc,sdc/untouched)
bad-sdc: BAD_MAKE    = $(call bad_links,sdc,$(BAD_HANDOFF).v $(BAD_SPEFS)) && \
                       $(PYTHON) $(BAD_TOOLS)/corrupt_sdc.py $(BAD_SDC) \
                         $(BAD_DIR)/sdc/$(notdir $(BAD_SDC)) --clock clk --from-clock pclk
bad-sdc: BAD_RUN     = $(call check_sdc,sdc)

# ---------------------------------------------------------------------------
# Large-view manifest
# ---------------------------------------------------------------------------

# The manifest is written from the untouched views, so that the case holds
# whether or not views/ is up to date with the hand-off.
BAD_VIEW := $(DESIGN_NAME)_scan_chains.txt
manifest = $(PYTHON) scripts/handoff_manifest.py $(1) --dir $(2) \
           --manifest $(BAD_DIR)/manifest/large_views.txt $(LARGE_VIEWS)

BAD_CASES += bad-manifest
bad-manifest: BAD_CHECK  := handoff_manifest
bad-manifest: BAD_CASE   := one byte of $(BAD_VIEW) changed
bad-manifest: BAD_EXPECT := handoff_manifest: FAIL $(BAD_VIEW): .* the manifest has
bad-manifest: BAD_INPUTS := $(addprefix $(HANDOFF_DIR)/,$(LARGE_VIEWS))
bad-manifest: BAD_GOOD    = $(call manifest,write,$(HANDOFF_DIR)) && \
                            $(call manifest,check,$(HANDOFF_DIR))
bad-manifest: BAD_MAKE    = $(call bad_links,manifest/views,$(addprefix $(HANDOFF_DIR)/, \
                              $(filter-out $(BAD_VIEW),$(LARGE_VIEWS)))) && \
                            $(PYTHON) $(BAD_TOOLS)/corrupt_bytes.py $(HANDOFF_DIR)/$(BAD_VIEW) \
                              $(BAD_DIR)/manifest/views/$(BAD_VIEW)
bad-manifest: BAD_RUN     = $(call manifest,check,$(BAD_DIR)/manifest/views)

# ---------------------------------------------------------------------------
# Rule reports and floorplan check
# ---------------------------------------------------------------------------

# The reports run on the hand-off DEF from folders without clock_trunks.txt.
rule_report = $(call bad_env,$(1)) REPORT_DEF=$(2) $(PNR) -exit scripts/$(strip $(3)).tcl

BAD_CASES += bad-trunks
bad-trunks: BAD_CHECK  := report_clock_trunks
bad-trunks: BAD_CASE   := Metal4 run of net clk moved to Metal3
bad-trunks: BAD_EXPECT := off rule: clk: no pin
bad-trunks: BAD_INPUTS := $(BAD_HANDOFF).def
bad-trunks: BAD_GOOD    = mkdir -p $(BAD_DIR)/trunks/untouched && \
                          $(call rule_report,trunks/untouched,$(BAD_HANDOFF).def, \
                            report_clock_trunks)
bad-trunks: BAD_MAKE    = $(PYTHON) $(BAD_TOOLS)/corrupt_def.py $(BAD_HANDOFF).def \
                            $(BAD_DIR)/trunks/$(DESIGN_NAME).def --trunk-to-metal3 clk
bad-trunks: BAD_RUN     = $(call rule_report,trunks,$(BAD_DIR)/trunks/$(DESIGN_NAME).def, \
                            report_clock_trunks)

BAD_CASES += bad-reserved
bad-reserved: BAD_CHECK  := report_reserved_tracks
bad-reserved: BAD_CASE   := Metal5 run moved onto a reserved track
bad-reserved: BAD_EXPECT := on reserved: signal
bad-reserved: BAD_INPUTS := $(BAD_HANDOFF).def
bad-reserved: BAD_GOOD    = mkdir -p $(BAD_DIR)/reserved/untouched && \
                            $(call rule_report,reserved/untouched,$(BAD_HANDOFF).def, \
                              report_reserved_tracks)
bad-reserved: BAD_MAKE    = $(PYTHON) $(BAD_TOOLS)/corrupt_def.py $(BAD_HANDOFF).def \
                              $(BAD_DIR)/reserved/$(DESIGN_NAME).def --onto-reserved
bad-reserved: BAD_RUN     = $(call rule_report,reserved,$(BAD_DIR)/reserved/$(DESIGN_NAME).def, \
                              report_reserved_tracks)

check_floorplan = $(call bad_env,floorplan) CHECK_DEF=$(1) \
                  CHECK_CHAINS=$(LAYOUT_DIR)/scan_chains_placed.txt \
                  $(PNR) -exit scripts/check_floorplan.tcl

BAD_CASES += bad-floorplan
bad-floorplan: BAD_CHECK  := check_floorplan
bad-floorplan: BAD_CASE   := pin trk_valid[0] moved to the east edge
bad-floorplan: BAD_EXPECT := FAIL pin_edges: .*trk_valid\[0\] on .east.
bad-floorplan: BAD_INPUTS := $(LAYOUT_DIR)/4_place.def $(LAYOUT_DIR)/scan_chains_placed.txt
bad-floorplan: BAD_GOOD    = $(call check_floorplan,$(LAYOUT_DIR)/4_place.def)
bad-floorplan: BAD_MAKE    = $(PYTHON) $(BAD_TOOLS)/corrupt_def.py $(LAYOUT_DIR)/4_place.def \
                               $(BAD_DIR)/floorplan/4_place.def --pin-to-other-edge 'trk_valid[0]'
bad-floorplan: BAD_RUN     = $(call check_floorplan,$(BAD_DIR)/floorplan/4_place.def)

BAD_CASES += bad-spares
bad-spares: BAD_CHECK  := check_floorplan
bad-spares: BAD_CASE   := spare spare_counter1_xor2_1 moved 100 um east of its group
bad-spares: BAD_EXPECT := FAIL spare_places: .*spare_counter1_xor2_1 [0-9.]+ um from its group
bad-spares: BAD_INPUTS := $(LAYOUT_DIR)/4_place.def $(LAYOUT_DIR)/scan_chains_placed.txt
bad-spares: BAD_GOOD    = $(call check_floorplan,$(LAYOUT_DIR)/4_place.def)
bad-spares: BAD_MAKE    = $(PYTHON) $(BAD_TOOLS)/corrupt_def.py $(LAYOUT_DIR)/4_place.def \
                            $(BAD_DIR)/spares/4_place.def --move-instance spare_counter1_xor2_1 \
                            --dx 100
bad-spares: BAD_RUN     = $(call check_floorplan,$(BAD_DIR)/spares/4_place.def)

check_padding = $(call bad_env,padding) CHECK_DEF=$(1) $(PNR) -exit scripts/check_padding.tcl

BAD_CASES += bad-padding
bad-padding: BAD_CHECK  := check_padding
bad-padding: BAD_CASE   := first sg13g2_sdfrbpq_1 moved onto its nearest neighbour in the final DEF
bad-padding: BAD_EXPECT := FAIL padding: [0-9]+ cells with five or more signal pins, [1-9][0-9]* without
bad-padding: BAD_INPUTS := $(FINAL_DEF)
bad-padding: BAD_GOOD    = $(call check_padding,$(FINAL_DEF))
bad-padding: BAD_MAKE    = $(PYTHON) $(BAD_TOOLS)/corrupt_def.py $(FINAL_DEF) \
                             $(BAD_DIR)/padding/$(DESIGN_NAME).def --onto-neighbour sg13g2_sdfrbpq_1
bad-padding: BAD_RUN     = $(call check_padding,$(BAD_DIR)/padding/$(DESIGN_NAME).def)

# ---------------------------------------------------------------------------
# Pin positions
# ---------------------------------------------------------------------------

# The comparison is shown to fail against the committed abstract of the
# present release, since the 3.0 outline moved every pin of release 1.3.
BAD_PINS_REFERENCE := $(VIEWS_DIR)/$(DESIGN_NAME).lef
check_pins = $(PYTHON) scripts/check_pins.py $(1) --reference $(BAD_PINS_REFERENCE)

BAD_CASES += bad-pins
bad-pins: BAD_CHECK  := check_pins
bad-pins: BAD_CASE   := pin cand_data[0] moved 1 um along its edge
bad-pins: BAD_EXPECT := check_pins: pin cand_data\[0\]: missing Metal[0-9]+ RECT
bad-pins: BAD_INPUTS  = $(BAD_HANDOFF).lef $(BAD_PINS_REFERENCE)
bad-pins: BAD_GOOD    = $(call check_pins,$(BAD_HANDOFF).lef)
bad-pins: BAD_MAKE    = $(PYTHON) $(BAD_TOOLS)/corrupt_lef.py $(BAD_HANDOFF).lef \
                          $(BAD_DIR)/pins/$(DESIGN_NAME).lef --pin 'cand_data[0]' --dy 1
bad-pins: BAD_RUN     = $(call check_pins,$(BAD_DIR)/pins/$(DESIGN_NAME).lef)

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

# A case runs the check on the untouched input first, from a folder of
# links where the check writes files, then corrupts one input and runs the
# check again. It passes only when that run exits non-zero with the
# expected message. A case always exits 0 and leaves its verdict in its
# result file, so that every case runs and the summary judges them all.
$(BAD_CASES): bad-%:
	@case "$$(realpath -m $(BAD_DIR))/" in \
	  "$$(realpath -m $(HANDOFF_DIR))/"* | "$$(realpath -m $(LAYOUT_DIR))/"*) \
	    echo "bad-inputs: BAD_DIR must lie outside $(HANDOFF_DIR) and $(LAYOUT_DIR)"; exit 1;; \
	esac
	@rm -rf $(BAD_DIR)/$*
	@mkdir -p $(BAD_DIR)/$*
	@dir=$(BAD_DIR)/$*; \
	verdict() { echo "bad-inputs: $(BAD_CHECK): $(BAD_CASE): $$1" | tee $$dir/result; }; \
	missing=$$(for file in $(BAD_INPUTS); do [ -f $$file ] || echo $$file; done); \
	if [ -n "$$missing" ]; then verdict "COULD NOT RUN, missing $$(echo $$missing)"; exit 0; fi; \
	start=$$(date +%s); \
	if ! { $(BAD_GOOD); } > $$dir/untouched.log 2>&1; then \
	  verdict "COULD NOT RUN, fails on the untouched input ($$dir/untouched.log)"; exit 0; fi; \
	if ! { $(BAD_MAKE); } > $$dir/corrupt.log 2>&1; then \
	  verdict "COULD NOT RUN, no bad input ($$dir/corrupt.log)"; exit 0; fi; \
	status=0; { $(BAD_RUN); } > $$dir/check.log 2>&1 || status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" > $$dir/time; \
	if [ $$status -eq 0 ]; then verdict "PASSED ON BAD INPUT"; \
	elif grep -Eq '$(BAD_EXPECT)' $$dir/check.log; then verdict "FAIL as expected"; \
	else verdict "FAILED WITHOUT THE EXPECTED MESSAGE, exit $$status ($$dir/check.log)"; fi

.PHONY: check-bad-inputs $(BAD_CASES)
check-bad-inputs: $(BAD_CASES)
	@failed=0; \
	for case in $(BAD_CASES:bad-%=%); do \
	  grep -q ': FAIL as expected$$' $(BAD_DIR)/$$case/result 2>/dev/null || failed=$$((failed + 1)); \
	done; \
	echo "bad-inputs: $(words $(BAD_CASES)) cases, $$failed without the expected failure"; \
	[ $$failed -eq 0 ]
