# ===========================================================================
# scan_sim.mk : scan shift simulation of the layout netlist with poppy
# ===========================================================================

# The netlist is written from SCAN_DB, by default the final database of the
# layout. The placed one, whose chains keep their stitched order, takes
# SCAN_DB=build/layout/4_place.odb SCAN_CHAINS=build/layout/scan_chains_placed.txt.
# A .def works as well. SCAN_NETLIST names a netlist to take instead.
SCAN_SIM_DIR ?= build/scan_sim
SCAN_DB      ?= $(LAYOUT_DIR)/$(DESIGN_NAME).odb
SCAN_CHAINS  ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_NETLIST ?=

SIMULATOR        ?= poppy
SCAN_SIM_TOP     := pfl_scan_tb
SCAN_SIM_NETLIST := $(or $(SCAN_NETLIST),$(SCAN_SIM_DIR)/$(DESIGN_NAME).v)
SCAN_SIM_SOURCES := tb/pfl_scan_tb.sv scripts/scan_chains.py scripts/scan_netlist.tcl \
                    tools/scan_sim.mk
SCAN_SIM_MODELS  := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/verilog/$(m).v)
SCAN_SIM_CELLS   := $(CELL_DIR)/verilog/sg13g2_udp.v \
                    $(CELL_DIR)/verilog/sg13g2_stdcell.v
SCAN_SIM_LIMIT   := 1200

# The key is taken in the recipe, over the netlist that is written on every
# call, because the database may be made earlier in the same call.
.PHONY: scan-sim
scan-sim:
ifeq ($(SCAN_NETLIST),)
	@test -f $(SCAN_DB) || { echo "scan-sim: FAIL no layout database $(SCAN_DB) (set SCAN_DB)"; exit 1; }
	mkdir -p $(SCAN_SIM_DIR)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_SIM_NETLIST) \
	  $(PNR) -exit scripts/scan_netlist.tcl > $(SCAN_SIM_DIR)/netlist.log 2>&1 \
	  || { tail -n 20 $(SCAN_SIM_DIR)/netlist.log; exit 1; }
endif
	@test -f $(SCAN_SIM_NETLIST) || { echo "scan-sim: FAIL no netlist $(SCAN_SIM_NETLIST)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan-sim: FAIL no chain list $(SCAN_CHAINS)"; exit 1; }
	mkdir -p $(SCAN_SIM_DIR)
	@echo "scan-sim: tracing and shifting $(SCAN_SIM_NETLIST)"
	@key=$$({ $(SIMULATOR) --version 2>&1 | head -n 1; \
	         cat $(SCAN_SIM_NETLIST) $(SCAN_CHAINS) $(SCAN_SIM_SOURCES) \
	             $(SCAN_SIM_MODELS) $(SCAN_SIM_CELLS); } | sha256sum | cut -c1-16); \
	if [ -f $(SCAN_SIM_DIR)/key.$$key ]; then \
	  echo "scan-sim: $(SCAN_SIM_NETLIST) shifted before"; exit 0; \
	fi; \
	rm -f $(SCAN_SIM_DIR)/key.* $(SCAN_SIM_DIR)/pfl_scan_chains.svh; \
	traced=0; \
	python3 scripts/scan_chains.py --netlist $(SCAN_SIM_NETLIST) --chains $(SCAN_CHAINS) \
	  --include $(SCAN_SIM_DIR)/pfl_scan_chains.svh > $(SCAN_SIM_DIR)/trace.log 2>&1 || traced=1; \
	cat $(SCAN_SIM_DIR)/trace.log; \
	{ printf '%s\n' +define+FUNCTIONAL +incdir+$(SCAN_SIM_DIR) tb/pfl_scan_tb.sv \
	    $(SCAN_SIM_NETLIST) $(SCAN_SIM_MODELS); \
	  printf -- '-v %s\n' $(SCAN_SIM_CELLS); } > $(SCAN_SIM_DIR)/files.f; \
	shifted=0; \
	/usr/bin/time -f "scan-sim: simulation %e s, %M kB" -o $(SCAN_SIM_DIR)/scan_sim.time \
	  timeout $(SCAN_SIM_LIMIT) $(SIMULATOR) sim -f $(SCAN_SIM_DIR)/files.f --top $(SCAN_SIM_TOP) \
	  --seed 1 -nospecify --threads 2 > $(SCAN_SIM_DIR)/scan_sim.log 2>&1 || shifted=1; \
	grep -E '^(chain |ERROR|checked )' $(SCAN_SIM_DIR)/scan_sim.log | head -n 80 || true; \
	cat $(SCAN_SIM_DIR)/scan_sim.time 2>/dev/null || true; \
	grep -qFx 'SCAN SIM PASS' $(SCAN_SIM_DIR)/scan_sim.log || shifted=1; \
	if [ $$traced -ne 0 ] || [ $$shifted -ne 0 ]; then \
	  grep -q '^checked ' $(SCAN_SIM_DIR)/scan_sim.log || tail -n 20 $(SCAN_SIM_DIR)/scan_sim.log; \
	  echo "scan-sim: FAIL (chain trace $$traced, shift simulation $$shifted)"; exit 1; \
	fi; \
	echo "scan-sim: PASS $(SCAN_SIM_NETLIST)"; \
	touch $(SCAN_SIM_DIR)/key.$$key
