# ===========================================================================
# config.mk : flow settings of pfl_linker
# ===========================================================================

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export DESIGN_NAME   := pfl_linker
export PLATFORM      := ihp-sg13g2

export SYNTH_DIR     := build/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
export SYNTH_SDC     := $(SYNTH_DIR)/$(DESIGN_NAME).sdc
export LAYOUT_DIR    := build/layout

export FUNC_SDC      := flow/pfl_linker_func.sdc
export SHIFT_SDC     := flow/pfl_linker_shift.sdc

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

KIT_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_DIR := $(KIT_DIR)/sg13g2_stdcell
SRAM_DIR := $(KIT_DIR)/sg13g2_sram

export TECH_LEF := $(CELL_DIR)/lef/sg13g2_tech.lef
export SC_LEF   := $(CELL_DIR)/lef/sg13g2_stdcell.lef
export SC_GDS   := $(CELL_DIR)/gds/sg13g2_stdcell.gds

export SC_SLOW_LIB := $(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SC_TYP_LIB  := $(CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SC_FAST_LIB := $(CELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

export MACRO_NAMES := RM_IHPSG13_1P_256x64_c2_bm_bist \
                      RM_IHPSG13_1P_64x64_c2_bm_bist \
                      RM_IHPSG13_2P_256x32_c2_bm_bist

export MACRO_LEFS      := $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/lef/$(m).lef)
export MACRO_GDS       := $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/gds/$(m).gds)
export MACRO_SLOW_LIBS := $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export MACRO_TYP_LIBS  := $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# The SRAMs have no -40 C view; their fast corner is characterized at -55 C.
export MACRO_FAST_LIBS := $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

export SLOW_LIB_FILES := $(SC_SLOW_LIB) $(MACRO_SLOW_LIBS)
export TYP_LIB_FILES  := $(SC_TYP_LIB)  $(MACRO_TYP_LIBS)
export FAST_LIB_FILES := $(SC_FAST_LIB) $(MACRO_FAST_LIBS)

# ---------------------------------------------------------------------------
# Clocks (ns)
# ---------------------------------------------------------------------------

export CLK_PERIOD   := 6.451
export PCLK_PERIOD  := 20.0
export SHIFT_PERIOD := 40.0

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline fixed at the release 3.0 RTL freeze: 58% starting utilization of
# the frozen netlist (2,506,704 um2 of cells with scan flops and 969,168 um2
# of macros) on a 3:2 die of 6,102,067 um2
export DIE_WIDTH  := 3023.04
export DIE_HEIGHT := 2018.52

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

# The layout repeats exactly only at one thread count. The layouts of
# release 2.0 (runs pl20 to pl27) and its hand-off views were made at 8.
export LAYOUT_THREADS := 8
