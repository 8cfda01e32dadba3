# ===========================================================================
# final.tcl : sign-off views and final timing
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]

load_corners 7_fill
set top pfl_linker

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# The tie and scan-enable nets that placement made carry their driver
# cell's name, and a SPEF reader takes a node NAME:N of such a net for a
# pin of the cell NAME. They are renamed here, where the layout no longer
# changes, as naming them anew in placement moves the whole layout.
set block   [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from their cells"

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
