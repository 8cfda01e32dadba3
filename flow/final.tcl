# ===========================================================================
# final.tcl : sign-off views and final timing
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]

load_corners 7_fill
set top pfl_linker

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
write_db  $layout_dir/$top.odb
write_def $layout_dir/$top.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  $layout_dir/$top.v

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

load_tree_timing
read_signoff_parasitics $top
report_stage $layout_dir/$top.rpt
