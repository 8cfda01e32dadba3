# ===========================================================================
# equiv_layout.mk : eqcheck of the layout netlist against the synthesized one
# ===========================================================================

# LAYOUT_NETLIST_DB is the final routed and filled database unless set. It
# may name any stage's .odb or .def, or a netlist written from one without
# fill cells. LAYOUT_NETLIST_STAGE is the make target that writes it, such
# as place for 4_place.odb.
LAYOUT_NETLIST_DB    ?= $(LAYOUT_DIR)/$(DESIGN_NAME).odb
LAYOUT_NETLIST_STAGE ?=

EQUIV_LAYOUT_DIR     ?= build/equiv_layout
EQUIV_LAYOUT_BUDGET  := 3600
EQUIV_LAYOUT_THREADS := 4

# Expanded as the recipe starts, so the key covers a database that an
# earlier stage of the same call has just written.
EQUIV_LAYOUT_KEY   = $(call stage_key,$(LAYOUT_NETLIST_DB) tools/equiv_layout.mk \
                       tools/eqcheck_layout.yaml scripts/write_netlist.tcl flow/layout_setup.tcl $(EQUIV_STAMP), \
                       $(SYNTH_KEY) $(PNR_VERSION) $(EQUIV_LAYOUT_BUDGET) $(EQUIV_LAYOUT_THREADS))
EQUIV_LAYOUT_STAMP = $(EQUIV_LAYOUT_DIR)/key.$(EQUIV_LAYOUT_KEY)

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

define equiv_layout_netlist
	$(LAYOUT_ENV) LAYOUT_DB=$(LAYOUT_NETLIST_DB) LAYOUT_NETLIST=$(EQUIV_LAYOUT_DIR)/layout.v \
	  $(PNR) -exit scripts/write_netlist.tcl > $(EQUIV_LAYOUT_DIR)/netlist.log 2>&1 \
	  || { tail -n 20 $(EQUIV_LAYOUT_DIR)/netlist.log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

# The layout netlist is proved equal to the synthesized netlist, which
# make equiv proves equal to the RTL, so the step needs that proof first.
# Both jobs are one-way (mode replace), so the two proofs together say that
# each power-up of the layout acts as one of the RTL. The chains drive
# scan_out, which the RTL ties low, so the port is taken off both netlists,
# scan_en and test_mode are held at 0, and the scan path is left to the
# scan simulation. The port's output buffers stay in the copies, driving a
# cut internal net.
cut_scan_out = sed -z 's/,\n *scan_out);/);/' $(1) \
	| sed -e '/^ *scan_out,$$/d' \
	    -e 's/^ *output \[7:0\] scan_out;$$/ wire [7:0] scan_out_cut;/' \
	    -e '/^ *assign scan_out\[[0-9]*\] = /d' \
	    -e 's/\bscan_out\[/scan_out_cut[/g' > $(2) \
	&& if grep -nw scan_out $(2); then echo "equiv-layout: scan_out is still in $(2)"; exit 1; fi

define equiv_layout_run
	rm -rf $(EQUIV_LAYOUT_DIR)
	mkdir -p $(EQUIV_LAYOUT_DIR)/in
	$(if $(filter %.v,$(LAYOUT_NETLIST_DB)),cp $(LAYOUT_NETLIST_DB) $(EQUIV_LAYOUT_DIR)/layout.v,$(equiv_layout_netlist))
	$(call cut_scan_out,$(EQUIV_LAYOUT_DIR)/layout.v,$(EQUIV_LAYOUT_DIR)/in/net.v)
	$(call cut_scan_out,$(SYNTH_NETLIST),$(EQUIV_LAYOUT_DIR)/in/golden.v)

	sed -e "s|@TOP@|$(DESIGN_NAME)|" \
	    -e "s|@LIBERTY_FILES@|$(EQUIV_LIBERTY)|" \
	    -e "s|@THREADS@|$(EQUIV_LAYOUT_THREADS)|" \
	    -e "s|@BUDGET@|$(EQUIV_LAYOUT_BUDGET)|" tools/eqcheck_layout.yaml > $(EQUIV_LAYOUT_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_LAYOUT_DIR))" \
	  && /usr/bin/time -f "equiv-layout: %e s, %M kB" -o equiv.time \
	     $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1 \
	  || { tail -n 20 equiv.log; cat equiv.time; exit 1; }
	grep -F 'Verdict: EQUIVALENT' $(EQUIV_LAYOUT_DIR)/equiv.log
	cat $(EQUIV_LAYOUT_DIR)/equiv.time
	touch $(EQUIV_LAYOUT_STAMP)
endef

.PHONY: equiv-layout
equiv-layout: | $(EQUIV_STAMP) $(LAYOUT_NETLIST_STAGE)
	@test -f $(LAYOUT_NETLIST_DB) || { echo "equiv-layout: no layout database $(LAYOUT_NETLIST_DB) (set LAYOUT_NETLIST_DB)"; exit 1; }
	$(if $(wildcard $(EQUIV_LAYOUT_STAMP)),@echo "equiv-layout: $(LAYOUT_NETLIST_DB) proved before",$(equiv_layout_run))

# The same job on a layout netlist whose first sg13g2_nand2_1 (a cell of
# the logic, not a spare) is made a NOR gate, which has to fail.
BAD_EQUIV_LAYOUT_DIR := build/bad_inputs/equiv_layout

.PHONY: bad-equiv-layout
bad-equiv-layout: equiv-layout
	rm -rf $(BAD_EQUIV_LAYOUT_DIR)
	mkdir -p $(BAD_EQUIV_LAYOUT_DIR)/in
	cp -l $(EQUIV_LAYOUT_DIR)/in/golden.v $(BAD_EQUIV_LAYOUT_DIR)/in/
	$(PYTHON) tests/bad_inputs/corrupt_netlist.py $(EQUIV_LAYOUT_DIR)/in/net.v $(BAD_EQUIV_LAYOUT_DIR)/in/net.v \
	  --swap-master sg13g2_nand2_1 sg13g2_nor2_1
	cp $(EQUIV_LAYOUT_DIR)/job.yaml $(BAD_EQUIV_LAYOUT_DIR)/job.yaml
	cd "$$(realpath $(BAD_EQUIV_LAYOUT_DIR))" && { if $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1; \
	  then code=0; else code=$$?; fi; grep -F 'Verdict:' equiv.log || true; \
	  if [ $$code -eq 0 ]; then echo "bad-equiv-layout: FAIL, the changed netlist passed"; exit 1; fi; \
	  echo "bad-equiv-layout: PASS, the changed netlist fails with exit $$code"; }
