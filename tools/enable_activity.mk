# ===========================================================================
# enable_activity.mk : clock gate enables on the workload, with poppy
# ===========================================================================

# Runs the workload case of the testbench on the RTL, with a counter bound
# into every clock gate (scripts/enable_activity.sv), and lists for each
# gate the clock cycles of the traffic, those with the enable high and
# their share. Models and cells are those of the reset simulation.
ACTIVITY_DIR   := build/enable_activity
ACTIVITY_FILES := $(RTL_FILES) tb/pfl_linker_tb.sv scripts/enable_activity.sv
ACTIVITY_KEY   := $(call stage_key,$(ACTIVITY_FILES) tools/enable_activity.mk \
                    $(wildcard tests/cases/workload/*),$(RESET_SIM_VERSION) \
                    $(RESET_SIM_MODELS) $(RESET_SIM_CELLS))
ACTIVITY_STAMP := $(ACTIVITY_DIR)/key.$(ACTIVITY_KEY)

.PHONY: enable-activity
enable-activity: $(ACTIVITY_STAMP)
	cat $(ACTIVITY_DIR)/enable_activity.txt

$(ACTIVITY_STAMP):
	rm -rf $(ACTIVITY_DIR)
	mkdir -p $(ACTIVITY_DIR)
	printf '%s\n' +define+FUNCTIONAL $(ACTIVITY_FILES) $(RESET_SIM_MODELS) > $(ACTIVITY_DIR)/files.f
	printf -- '-v %s\n' $(RESET_SIM_CELLS) >> $(ACTIVITY_DIR)/files.f
	$(SIMULATOR) sim -f $(ACTIVITY_DIR)/files.f --top pfl_linker_tb --seed 1 -nospecify --threads 2 \
	  +test=workload > $(ACTIVITY_DIR)/sim.log 2>&1 || { tail -n 20 $(ACTIVITY_DIR)/sim.log; exit 1; }
	grep -Fx 'BENCH PASS' $(ACTIVITY_DIR)/sim.log
	{ echo "# gate cycles enabled fraction"; \
	  sed -n 's/^ENABLE pfl_linker_tb\.dut\.\(.*\)\.u_enable_count /\1 /p' $(ACTIVITY_DIR)/sim.log | sort; \
	} > $(ACTIVITY_DIR)/enable_activity.txt
	touch $@
