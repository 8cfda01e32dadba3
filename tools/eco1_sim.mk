# ===========================================================================
# eco1_sim.mk : ECO 1 testbench runs in poppy
# ===========================================================================

ECO1_SIMULATOR := poppy

ECO1_SIM_CELLS  := $(CELL_DIR)/verilog/sg13g2_udp.v \
                   $(CELL_DIR)/verilog/sg13g2_stdcell.v
ECO1_SIM_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/verilog/$(m).v)

.PHONY: eco1-regs-bench eco1-bench-sim

# ---------------------------------------------------------------------------
# Unit bench of the patched pfl_regs
# ---------------------------------------------------------------------------

# ECO1_REGS_RTL can name a changed copy of pfl_regs, to see the bench fail.
ECO1_REGS_DIR ?= $(ECO1_DIR)/regs_bench
ECO1_REGS_RTL ?= $(ECO1_SRC)/rtl/pfl_regs.sv

eco1-regs-bench: eco1-rtl
	rm -rf $(ECO1_REGS_DIR)
	mkdir -p $(ECO1_REGS_DIR)
	printf '%s\n' $(ECO1_SRC)/rtl/pfl_pkg.sv $(ECO1_SRC)/rtl/pfl_clock_gate.sv $(ECO1_REGS_RTL) \
	  $(ECO1_SRC)/tb/pfl_regs_eco1_tb.sv > $(ECO1_REGS_DIR)/files.f
	printf -- '-v %s\n' $(ECO1_SIM_CELLS) >> $(ECO1_REGS_DIR)/files.f
	$(ECO1_SIMULATOR) sim -f $(ECO1_REGS_DIR)/files.f --top pfl_regs_eco1_tb --seed 1 -nospecify --threads 2 \
	  > $(ECO1_REGS_DIR)/regs_bench.log 2>&1 || { tail -n 20 $(ECO1_REGS_DIR)/regs_bench.log; exit 1; }
	grep -F 'summary:' $(ECO1_REGS_DIR)/regs_bench.log
	grep -Fx 'REGS BENCH PASS' $(ECO1_REGS_DIR)/regs_bench.log

# ---------------------------------------------------------------------------
# Top-level testbench of the patched copy
# ---------------------------------------------------------------------------

# Every run of the copy's design.json, from the project's root as the
# sign-off runs it, with the kit's functional SRAM models.
ECO1_SIM_DIR    ?= $(ECO1_DIR)/bench_sim
ECO1_SIM_DESIGN ?= $(ECO1_SRC)/design.json

eco1-bench-sim: eco1-rtl
	rm -rf $(ECO1_SIM_DIR)
	mkdir -p $(ECO1_SIM_DIR)
	{ echo +define+FUNCTIONAL; \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	    $(ECO1_SIM_DESIGN); \
	  printf '%s\n' $(ECO1_SIM_MODELS); \
	  printf -- '-v %s\n' $(ECO1_SIM_CELLS); } > $(ECO1_SIM_DIR)/files.f
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(ECO1_SIM_DESIGN) > $(ECO1_SIM_DIR)/runs.txt
	status=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  $(ECO1_SIMULATOR) sim -f $(ECO1_SIM_DIR)/files.f --top pfl_linker_tb --seed 1 -nospecify --threads 2 \
	    $$run > $(ECO1_SIM_DIR)/$$name.log 2>&1; \
	  if [ "$$(tail -n 1 $(ECO1_SIM_DIR)/$$name.log)" = "BENCH PASS" ]; then echo "pass $$name"; \
	  else echo "FAIL $$name"; status=1; fi; \
	done < $(ECO1_SIM_DIR)/runs.txt; \
	exit $$status
