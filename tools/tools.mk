# ===========================================================================
# tools.mk : synthesis, equivalence and simulation tool calls
# ===========================================================================

SYNTHESIS   := gatesyn
EQUIVALENCE := eqcheck
PNR         := laypnr

# laypnr's own commands, sourced by every layout stage
LAYOUT_HOOKS := tools/layout_hooks.tcl

TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>&1; $(EQUIVALENCE) --version 2>&1)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_THREADS := 8

# Fill, decap and antenna cells belong to layout, as do delay cells for hold
# repair. Scan flops are swapped in after the floorplan, and clock gates come
# only from the RTL, which uses the gate with a test enable.
SYNTH_DONT_USE := sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp \
                  sg13g2_dlygate4sd* sg13g2_sdf* sg13g2_lgcp_1 \
                  sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* \
                  sg13g2_dfrbp_2

SYNTH_KEY := $(call stage_key,$(RTL_FILES) design.json $(FUNC_SDC) \
               tools/synth.tcl /opt/signoff/sdc.tcl,$(SYNTH_DONT_USE) \
               $(SLOW_LIB_FILES) $(TECH_LEF) $(TOOL_VERSIONS))
SYNTH_STAMP := $(SYNTH_DIR)/key.$(SYNTH_KEY)

$(SYNTH_STAMP):
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	RTL_FILES="$(RTL_FILES)" SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_SDC=$(FUNC_SDC) \
	  $(SYNTHESIS) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '\[(FLOW-040|PROOF-001)\]' $(SYNTH_DIR)/synth.log
	cp $(FUNC_SDC) $(SYNTH_SDC)
	touch $@
	touch -r $@ $(SYNTH_NETLIST) $(SYNTH_SDC)

$(SYNTH_NETLIST) $(SYNTH_SDC): $(SYNTH_STAMP)
	@test -f $@

# ---------------------------------------------------------------------------
# Equivalence of the netlist with the RTL
# ---------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real folder with its inputs one level down.
EQUIV_DIR    := build/equiv
EQUIV_BUDGET := 3600

EQUIV_LIBERTY := $(subst ' ','$(comma) ',$(patsubst %,'%',$(SLOW_LIB_FILES)))

EQUIV_KEY   := $(call stage_key,tools/eqcheck.yaml,$(SYNTH_KEY) $(EQUIV_BUDGET))
EQUIV_STAMP := $(EQUIV_DIR)/key.$(EQUIV_KEY)

$(EQUIV_STAMP): | $(SYNTH_STAMP)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTHESIS) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIB_FILES)) \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 30 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -rl $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e "s|@TOP@|$(DESIGN_NAME)|" \
	    -e "s|@LIBERTY_FILES@|$(EQUIV_LIBERTY)|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1 \
	  || { tail -n 20 equiv.log; exit 1; }
	grep -F 'Verdict:' $(EQUIV_DIR)/equiv.log
	touch $@

.PHONY: eqcheck bad-equiv
eqcheck: equiv

# The same job on a netlist whose first sg13g2_nand2_1 is made a NOR gate,
# which has to fail: only exit status 0 is a pass, and this run must not
# give it. The job ends with exit 2 on this input (run record Release 2.2).
BAD_EQUIV_DIR := build/bad_inputs/equiv

bad-equiv: $(EQUIV_STAMP)
	rm -rf $(BAD_EQUIV_DIR)
	mkdir -p $(BAD_EQUIV_DIR)/in
	cp -l $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref.v.boxes $(BAD_EQUIV_DIR)/in/
	cp -rl $(EQUIV_DIR)/in/stages $(BAD_EQUIV_DIR)/in/stages
	$(PYTHON) tests/bad_inputs/corrupt_netlist.py $(EQUIV_DIR)/in/net.v $(BAD_EQUIV_DIR)/in/net.v \
	  --swap-master sg13g2_nand2_1 sg13g2_nor2_1
	cp $(EQUIV_DIR)/job.yaml $(BAD_EQUIV_DIR)/job.yaml
	cd "$$(realpath $(BAD_EQUIV_DIR))" && { if $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1; \
	  then code=0; else code=$$?; fi; grep -F 'Verdict:' equiv.log || true; \
	  if [ $$code -eq 0 ]; then echo "bad-equiv: FAIL, the changed netlist passed"; exit 1; fi; \
	  echo "bad-equiv: PASS, the changed netlist fails with exit $$code"; }

# ---------------------------------------------------------------------------
# Four-state reset simulation
# ---------------------------------------------------------------------------

include tools/reset_sim.mk
include tools/scan_sim.mk
include tools/fault_sim.mk
include tools/capacity_bench.mk
include tools/enable_activity.mk

# ---------------------------------------------------------------------------
# Equivalence of the layout netlist with the RTL
# ---------------------------------------------------------------------------

include tools/equiv_layout.mk
