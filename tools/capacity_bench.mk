# ===========================================================================
# capacity_bench.mk : promised neutrals of the capacity case with poppy
# ===========================================================================

SIMULATOR ?= poppy

# CAPACITY_BENCH_RTL can name a copy of the RTL, and CAPACITY_BENCH_TEST
# another case that carries a promised.hex.
CAPACITY_BENCH_DIR    ?= build/capacity_bench
CAPACITY_BENCH_RTL    ?= $(RTL_FILES)
CAPACITY_BENCH_TEST   ?= capacity
CAPACITY_BENCH_LIMIT  := 300
CAPACITY_BENCH_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                         $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                         $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/verilog/$(m).v)
CAPACITY_BENCH_CELLS  := $(CELL_DIR)/verilog/sg13g2_udp.v \
                         $(CELL_DIR)/verilog/sg13g2_stdcell.v

.PHONY: capacity-bench

# The testbench ends every run with BENCH PASS or BENCH FAIL and leaves
# the exit code at 0 on its own errors, so the verdict is read from the log.
capacity-bench:
	rm -rf $(CAPACITY_BENCH_DIR)
	mkdir -p $(CAPACITY_BENCH_DIR)
	{ printf '%s\n' +define+FUNCTIONAL $(CAPACITY_BENCH_RTL) tb/pfl_linker_tb.sv $(CAPACITY_BENCH_MODELS); \
	  printf -- '-v %s\n' $(CAPACITY_BENCH_CELLS); } > $(CAPACITY_BENCH_DIR)/files.f
	@log=$(CAPACITY_BENCH_DIR)/$(CAPACITY_BENCH_TEST).log; start=$$SECONDS; \
	if timeout $(CAPACITY_BENCH_LIMIT) $(SIMULATOR) sim -f $(CAPACITY_BENCH_DIR)/files.f --top pfl_linker_tb \
	     --seed 1 -nospecify --threads 2 +test=$(CAPACITY_BENCH_TEST) +promised=1 < /dev/null > $$log 2>&1; \
	then code=0; else code=$$?; fi; \
	grep -E '^ERROR' $$log | head -n 8 || true; \
	grep -E '^(promised: test|summary:)' $$log || tail -n 20 $$log; \
	echo "capacity-bench: $(CAPACITY_BENCH_TEST), exit $$code, $$((SECONDS - start)) s"; \
	[ $$code -eq 0 ] && grep -qFx 'BENCH PASS' $$log && ! grep -qFx 'BENCH FAIL' $$log
