# ===========================================================================
# pfl_linker_func.sdc : functional mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk  -period 6.451 [get_ports clk]
create_clock -name pclk -period 20.0  [get_ports pclk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan shift and the test bypasses of resets and clock gates are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Core interfaces (clk)
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set track_inputs   [get_ports {trk_valid[*] trk_start trk_data[*]}]
set cluster_inputs [get_ports {clu_valid[*] clu_start clu_data[*]}]
set cand_outputs   [get_ports {cand_valid[*] cand_last cand_data[*]}]

set_input_delay  {*}$core -max 2.6 $track_inputs
set_input_delay  {*}$core -min 0.0 $track_inputs
set_input_delay  {*}$core -max 3.2 $cluster_inputs
set_input_delay  {*}$core -min 0.0 $cluster_inputs
set_output_delay {*}$core -max 2.9 $cand_outputs
set_output_delay {*}$core -min 0.0 $cand_outputs

# ---------------------------------------------------------------------------
# APB interface (pclk)
# ---------------------------------------------------------------------------

set apb [at_mean_arrival pclk]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$apb -max 10.0 $apb_inputs
set_input_delay  {*}$apb -min 0.0  $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0  $apb_outputs

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

# clk and pclk are asynchronous. Every crossing ends in a synchronizer or is
# data held steady by the synchronized handshake, so its delay is bounded to
# one clk period, clock latency aside, and its hold check is dropped.
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# rst_n and presetn are asserted asynchronously and reach only their reset
# synchronizers, so their delay to those flops is bounded instead of budgeted.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay 6.4 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# Scan data is ignored while scan_en is low, so scan_in is held at 0 to keep
# it out of functional timing. The scan ports are timed in the shift mode.
set_case_analysis 0 [get_ports {scan_in[*]}]

# scan_out follows the last flop of each chain but is read only in shift,
# so its paths are cut here.
set_output_delay {*}$core 0.0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]
