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

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# One line a spare cell, by group, with the lower-left corner of its box
source $flow_dir/spares_scheme.tcl
set dbu    [$block getDbUnitsPerMicron]
set spares {}
foreach inst [$block getInsts] {
  set parsed [spare_parse [$inst getName]]
  if {$parsed ne ""} {
    lassign $parsed group kind
    regexp {^([a-z]+)(\d+)$} $group -> label number
    set box [$inst getBBox]
    lappend spares [list $label $number [$inst getName] $kind [[$inst getMaster] getName] \
                      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $group]
  }
}
if {[llength $spares] == 0} {
  error "final: no spare cells in the layout"
}
set spare_file [open $layout_dir/${top}_spares.csv w]
puts $spare_file "# ${top}_spares.csv : spare cells of the final layout, written by flow/final.tcl"
puts $spare_file "name,kind,master,x_um,y_um,group"
foreach spare [lsort -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $spares]]] {
  puts $spare_file [format "%s,%s,%s,%.3f,%.3f,%s" {*}[lrange $spare 2 end]]
}
close $spare_file
puts "final: [llength $spares] spare cells in ${top}_spares.csv"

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
