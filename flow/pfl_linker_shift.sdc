# ===========================================================================
# pfl_linker_shift.sdc : scan shift mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The tester drives clk and pclk from one scan clock, so the two are timed
# together, as the chains cross from one domain to the other.
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Every scan flop takes its scan input, resets come straight from the pins
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Port electrical
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The kit's Liberty gives every cell a default fanout limit of 8, and the
# sign-off holds every net to it, clock nets included. Its capacitance and
# slew tables alone would allow 60 loads or more on a x1 output (0.3 pF
# against 2 to 5 fF an input), so 8 binds, and it is set here for the
# repairs to see.
set_max_fanout 8 [current_design]

# ---------------------------------------------------------------------------
# Core ports (clk)
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set core_inputs  [get_ports {rst_n trk_valid[*] trk_start trk_data[*] clu_valid[*] clu_start clu_data[*] scan_in[*]}]
set core_outputs [get_ports {cand_valid[*] cand_last cand_data[*] scan_out[*]}]

set_input_delay  {*}$core -max 16.0 $core_inputs
set_input_delay  {*}$core -min 0.0  $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0  $core_outputs

# ---------------------------------------------------------------------------
# APB ports (pclk)
# ---------------------------------------------------------------------------

set apb [at_mean_arrival pclk]

set apb_inputs  [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$apb -max 16.0 $apb_inputs
set_input_delay  {*}$apb -min 0.0  $apb_inputs
set_output_delay {*}$apb -max 16.0 $apb_outputs
set_output_delay {*}$apb -min 0.0  $apb_outputs
