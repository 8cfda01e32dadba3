# ===========================================================================
# synth.tcl : gatesyn script for the block netlist
# ===========================================================================

set top     $env(DESIGN_NAME)
set out_dir $env(SYNTH_DIR)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set_thread_count $env(SYNTH_THREADS)

# The standard cells come first, as the first library sets the units.
read_liberty {*}$env(SYNTH_LIB_FILES)
set_dont_use $env(SYNTH_DONT_USE)
read_lef $env(TECH_LEF)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_rtl -top $top {*}$env(RTL_FILES)

# Registers keep their names and are not merged, so that the sign-off
# comparison against the RTL pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n presetn}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results                 > $out_dir/results.rpt
report_cell_usage -flat        > $out_dir/cells.rpt
report_design_area             > $out_dir/area.rpt
report_estimate -path_count 4  > $out_dir/estimate.rpt
report_checks -path_count 20   > $out_dir/paths.rpt
report_self_check              > $out_dir/self_check.rpt

write_netlist $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
