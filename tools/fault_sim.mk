# ===========================================================================
# fault_sim.mk : memory fault bench and register unit bench with poppy
# ===========================================================================

SIMULATOR ?= poppy

# FAULT_SIM_RTL can name changed copies of the RTL, to see the bench fail.
FAULT_SIM_DIR   ?= build/fault_sim
FAULT_SIM_RTL   ?= $(RTL_FILES)
FAULT_SIM_TOP   := pfl_fault_tb
FAULT_SIM_FILES := $(FAULT_SIM_RTL) tb/pfl_sram_fault_models.sv tb/pfl_fault_tb.sv
FAULT_SIM_CELLS := $(CELL_DIR)/verilog/sg13g2_udp.v \
                   $(CELL_DIR)/verilog/sg13g2_stdcell.v
FAULT_CASES     := tb/pfl_fault_cases.txt
FAULT_SIM_LIMIT := 300

.PHONY: fault-bench fault-bench-nofault regs-bench

# The SRAMs run on the bench's own fault models, not on the kit's, and the
# clock gates on the kit's cell models with timing off.
fault_sim_files = rm -rf $(1) && mkdir -p $(1) && \
                  { printf '%s\n' +define+FUNCTIONAL $(FAULT_SIM_FILES); \
                    printf -- '-v %s\n' $(FAULT_SIM_CELLS); } > $(1)/files.f

# folder, plusargs, log
fault_sim = timeout $(FAULT_SIM_LIMIT) $(SIMULATOR) sim -f $(1)/files.f --top $(FAULT_SIM_TOP) \
              --seed 1 -nospecify --threads 2 $(2) < /dev/null > $(3) 2>&1

# ---------------------------------------------------------------------------
# Fault bench
# ---------------------------------------------------------------------------

# Every case of the list must end in FAULT BENCH PASS. Globbing is off, as
# the instance paths hold brackets.
fault-bench:
	$(call fault_sim_files,$(FAULT_SIM_DIR)/bench)
	@set -f; status=0; cases=0; passed=0; start=$$SECONDS; \
	while read -r name args; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  cases=$$((cases + 1)); \
	  log=$(FAULT_SIM_DIR)/bench/$$name.log; \
	  if $(call fault_sim,$(FAULT_SIM_DIR)/bench,$$args,$$log) && grep -qFx 'FAULT BENCH PASS' $$log; then \
	    passed=$$((passed + 1)); \
	    echo "pass $$name: $$(grep -o 'MBIST_STATUS 0x[0-9a-f]*' $$log | head -n 1)"; \
	  else \
	    status=1; echo "FAIL $$name"; \
	    grep -E '^(ERROR|FATAL)' $$log | head -n 5 || tail -n 5 $$log; \
	  fi; \
	done < $(FAULT_CASES); \
	[ $$cases -gt 0 ] || status=1; \
	echo "fault-bench: $$passed of $$cases cases passed in $$((SECONDS - start)) s"; \
	exit $$status

# Each case with a fault and an expected fail bit, run without its +fault:
# the bench must fail on the fail bits and on nothing else.
fault-bench-nofault:
	$(call fault_sim_files,$(FAULT_SIM_DIR)/nofault)
	@set -f; status=0; runs=0; failed=0; start=$$SECONDS; \
	while read -r name args; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  echo " $$args " | grep -q ' +fault=' || continue; \
	  echo " $$args " | grep -Eq ' \+expect_fail=0+ ' && continue; \
	  runs=$$((runs + 1)); \
	  args=$$(printf '%s\n' $$args | grep -v '^+fault=' | tr '\n' ' '); \
	  log=$(FAULT_SIM_DIR)/nofault/$$name.log; \
	  if $(call fault_sim,$(FAULT_SIM_DIR)/nofault,$$args,$$log); then code=0; else code=$$?; fi; \
	  others=$$(grep '^ERROR' $$log | grep -vc 'fail bits: ' || true); \
	  if [ $$code -ne 0 ] && grep -qFx 'FAULT BENCH FAIL' $$log && [ "$$others" = 0 ] \
	     && grep -q '^ERROR .*fail bits: ' $$log; then \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$name without its fault: $$(grep -o 'fail bits: .*' $$log | head -n 1)"; \
	  else \
	    status=1; echo "$$name without its fault did not fail on its fail bits alone (exit $$code)"; \
	    tail -n 5 $$log; \
	  fi; \
	done < $(FAULT_CASES); \
	[ $$runs -gt 0 ] || status=1; \
	echo "fault-bench-nofault: $$failed of $$runs runs failed on their fail bits in $$((SECONDS - start)) s"; \
	exit $$status

# ---------------------------------------------------------------------------
# Fault bench on the routed netlist
# ---------------------------------------------------------------------------

# The same cases, with and without their faults, on the final routed netlist
# in place of the RTL: the collars, the controller and the fail-bit
# reduction as laid out. The bench's SRAM models keep the macros' instance
# paths, so +fault_macro names them as on the RTL.
LAYOUT_FAULT_NETLIST ?= $(LAYOUT_DIR)/$(DESIGN_NAME).v
LAYOUT_FAULT_DIR     ?= build/layout_fault_sim

.PHONY: layout-fault-bench
layout-fault-bench:
	@test -f $(LAYOUT_FAULT_NETLIST) || { echo "layout-fault-bench: FAIL no netlist $(LAYOUT_FAULT_NETLIST)"; exit 1; }
	$(MAKE) --no-print-directory fault-bench fault-bench-nofault FAULT_SIM_DIR=$(LAYOUT_FAULT_DIR) \
	  FAULT_SIM_RTL=$(LAYOUT_FAULT_NETLIST)

# ---------------------------------------------------------------------------
# Unit bench of pfl_regs
# ---------------------------------------------------------------------------

# REGS_RTL can name a changed copy of pfl_regs, to see the bench fail.
REGS_SIM_DIR ?= build/regs_bench
REGS_RTL     ?= rtl/pfl_regs.sv

regs-bench:
	rm -rf $(REGS_SIM_DIR)
	mkdir -p $(REGS_SIM_DIR)
	{ printf '%s\n' +define+FUNCTIONAL rtl/pfl_pkg.sv rtl/pfl_clock_gate.sv $(REGS_RTL) tb/pfl_regs_tb.sv; \
	  printf -- '-v %s\n' $(FAULT_SIM_CELLS); } > $(REGS_SIM_DIR)/files.f
	timeout $(FAULT_SIM_LIMIT) $(SIMULATOR) sim -f $(REGS_SIM_DIR)/files.f --top pfl_regs_tb \
	  --seed 1 -nospecify --threads 2 < /dev/null > $(REGS_SIM_DIR)/regs_bench.log 2>&1 \
	  || { grep -E '^(ERROR|FATAL)' $(REGS_SIM_DIR)/regs_bench.log | head -n 20 || tail -n 20 $(REGS_SIM_DIR)/regs_bench.log; exit 1; }
	grep -F 'summary:' $(REGS_SIM_DIR)/regs_bench.log
	grep -Fx 'REGS BENCH PASS' $(REGS_SIM_DIR)/regs_bench.log
