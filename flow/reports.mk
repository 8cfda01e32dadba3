# ===========================================================================
# reports.mk : cell classes, hold buffers, band channels, power, repairs
# ===========================================================================

CELLS_DEF ?= $(LAYOUT_DIR)/pfl_linker.def

# ---------------------------------------------------------------------------
# Keys
# ---------------------------------------------------------------------------

# The layout and the netlist are hashed once, when make reads this file,
# as in rules.mk.
CELLS_INPUT_KEY := $(call stage_key,$(CELLS_DEF) $(SYNTH_NETLIST),)
CELLS_KEY       := $(call stage_key,scripts/report_cells.tcl scripts/cell_units.tcl, \
                     $(CELLS_INPUT_KEY) $(PNR_VERSION))

CELLS_STAMP := $(LAYOUT_DIR)/key.report_cells.$(CELLS_KEY)

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# The report stops with a FAIL line and leaves no key when a cell has no
# class, the netlist is not flat or the SRAM channels are not found.
$(CELLS_STAMP): export REPORT_DEF := $(CELLS_DEF)

$(CELLS_STAMP):
	$(call layout_stage,report_cells,scripts/report_cells.tcl,$(CELLS_KEY))
	sed -n '/^cells:/,$$p' $(LAYOUT_DIR)/report_cells.log

.PHONY: report-cells
report-cells: $(CELLS_STAMP)

# ---------------------------------------------------------------------------
# Hold buffers on scan-only paths
# ---------------------------------------------------------------------------

# Traces every hold buffer whose path ends only at scan inputs on the final
# database, with the sign-off's extraction, and prints the clock skew, tree
# branch and slack of each scan link. Writes scan_hold.spef and its scaled
# copies beside the log.
SCAN_HOLD_KEY   := $(call stage_key,scripts/report_scan_hold.tcl flow/corners.tcl flow/resistance.tcl,$(FINAL_KEY))
SCAN_HOLD_STAMP := $(LAYOUT_DIR)/key.report_scan_hold.$(SCAN_HOLD_KEY)

$(SCAN_HOLD_STAMP): export REPORT_STAGE := pfl_linker

$(SCAN_HOLD_STAMP): $(FINAL_STAMP)
	$(call layout_stage,report_scan_hold,scripts/report_scan_hold.tcl,$(SCAN_HOLD_KEY))
	sed -n '/^report_scan_hold: [0-9]/,$$p' $(LAYOUT_DIR)/report_scan_hold.log

.PHONY: report-scan-hold
report-scan-hold: $(SCAN_HOLD_STAMP)

# ---------------------------------------------------------------------------
# Power on the workload
# ---------------------------------------------------------------------------

# Reads the output folder of the sign-off's power check and the layout it
# judged, and never runs either. The report stops with a FAIL line when an
# input is missing or unparsed, when the power run and the DEF name other
# instances, or when its rows do not add up to the check's total.
POWER_DIR     ?= build/signoff/pfl_linker
POWER_DEF     ?= $(FINAL_DEF)
POWER_NETLIST ?= $(LAYOUT_DIR)/$(DESIGN_NAME).v
POWER_REPORT  ?= build/reports/power_$(notdir $(POWER_DIR)).txt
POWER_GROUPS  ?= 40

.PHONY: report-power
report-power:
	mkdir -p $(dir $(POWER_REPORT))
	$(PYTHON) scripts/report_power.py --power-dir $(POWER_DIR) --def $(POWER_DEF) \
	  --netlist $(POWER_NETLIST) --synth-netlist $(SYNTH_NETLIST) --groups $(POWER_GROUPS) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(MACRO_LEFS)) \
	  --out $(POWER_REPORT)

# ---------------------------------------------------------------------------
# Added cells by repair step
# ---------------------------------------------------------------------------

# Reads the repair ledger that the place, tree, route and ECO stages write
# into the layout folder (flow/repair_ledger.tcl) and the final layout. It
# stops with a FAIL line when a stage's ledger is missing or cut short.
REPAIRS_DIR    ?= $(LAYOUT_DIR)
REPAIRS_DEF    ?= $(FINAL_DEF)
REPAIRS_REPORT ?= build/reports/repairs.txt

.PHONY: report-repairs
report-repairs:
	mkdir -p $(dir $(REPAIRS_REPORT))
	$(PYTHON) scripts/report_repairs.py --ledger-dir $(REPAIRS_DIR) --def $(REPAIRS_DEF) \
	  --netlist $(POWER_NETLIST) --synth-netlist $(SYNTH_NETLIST) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(MACRO_LEFS)) \
	  --out $(REPAIRS_REPORT)
