# ===========================================================================
# reset_sim.mk : four-state reset simulation with poppy
# ===========================================================================

SIMULATOR := poppy

# Registers and memories start at X, which is poppy's default. The SRAMs
# run on the kit's functional models and the clock gates on its cell
# models, with timing off. A routed netlist may stand in for the RTL in
# RESET_SIM_FILES, with a folder of its own as RESET_SIM_DIR.
RESET_SIM_DIR    ?= build/reset_sim
RESET_SIM_TOP    := pfl_reset_tb
RESET_SIM_FILES  ?= $(RTL_FILES) tb/pfl_reset_tb.sv
RESET_SIM_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/verilog/$(m).v)
RESET_SIM_CELLS  := $(CELL_DIR)/verilog/sg13g2_udp.v \
                    $(CELL_DIR)/verilog/sg13g2_stdcell.v

RESET_SIM_VERSION := $(shell $(SIMULATOR) --version 2>&1 | head -n 1)
RESET_SIM_KEY     := $(call stage_key,$(RESET_SIM_FILES) tools/reset_sim.mk,$(RESET_SIM_VERSION) \
                       $(RESET_SIM_MODELS) $(RESET_SIM_CELLS))
RESET_SIM_STAMP   := $(RESET_SIM_DIR)/key.$(RESET_SIM_KEY)

.PHONY: reset-sim
reset-sim: $(RESET_SIM_STAMP)

$(RESET_SIM_STAMP):
	rm -rf $(RESET_SIM_DIR)
	mkdir -p $(RESET_SIM_DIR)
	printf '%s\n' +define+FUNCTIONAL $(RESET_SIM_FILES) $(RESET_SIM_MODELS) > $(RESET_SIM_DIR)/files.f
	printf -- '-v %s\n' $(RESET_SIM_CELLS) >> $(RESET_SIM_DIR)/files.f
	$(SIMULATOR) sim -f $(RESET_SIM_DIR)/files.f --top $(RESET_SIM_TOP) --seed 1 -nospecify --threads 2 \
	  > $(RESET_SIM_DIR)/reset_sim.log 2>&1 || { tail -n 20 $(RESET_SIM_DIR)/reset_sim.log; exit 1; }
	grep -F 'checked ' $(RESET_SIM_DIR)/reset_sim.log
	grep -Fx 'RESET SIM PASS' $(RESET_SIM_DIR)/reset_sim.log
	touch $@

# ---------------------------------------------------------------------------
# Routed netlist
# ---------------------------------------------------------------------------

# The final routed netlist in place of the RTL. Every scan chain ends on a
# register on a reset tree, so scan_out is compared as well.
LAYOUT_RESET_NETLIST ?= $(LAYOUT_DIR)/$(DESIGN_NAME).v
LAYOUT_RESET_DIR     ?= build/layout_reset_sim

.PHONY: layout-reset-sim
layout-reset-sim:
	@test -f $(LAYOUT_RESET_NETLIST) || { echo "layout-reset-sim: FAIL no netlist $(LAYOUT_RESET_NETLIST)"; exit 1; }
	$(MAKE) --no-print-directory reset-sim RESET_SIM_DIR=$(LAYOUT_RESET_DIR) \
	  RESET_SIM_FILES="$(LAYOUT_RESET_NETLIST) tb/pfl_reset_tb.sv"
