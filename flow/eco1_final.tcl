# ===========================================================================
# eco1_final.tcl : sign-off views and timing of ECO 1
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]

load_corners eco1_detail
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# The release's spare table with a column that marks each spare that the
# edit list connects
set edited [dict create]
set edits [open $::env(ECO1_EDITS)]
while {[gets $edits line] >= 0} {
  if {[lindex $line 0] eq "eco1_connect"} {
    dict set edited [lindex $line 1] 1
  }
}
close $edits

source $flow_dir/spares_scheme.tcl
set dbu    [$block getDbUnitsPerMicron]
set spares {}
set used   0
foreach inst [$block getInsts] {
  set parsed [spare_parse [$inst getName]]
  if {$parsed eq ""} {
    continue
  }
  lassign $parsed group kind
  regexp {^([a-z]+)(\d+)$} $group -> label number
  set drives [dict exists $edited [$inst getName]]
  incr used $drives
  set box [$inst getBBox]
  lappend spares [list $label $number [$inst getName] $kind [[$inst getMaster] getName] \
                    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $group $drives]
}
set spare_file [open $layout_dir/${top}_spares.csv w]
puts $spare_file "# ${top}_spares.csv : spare cells of the ECO 1 layout, written by flow/eco1_final.tcl"
puts $spare_file "name,kind,master,x_um,y_um,group,used"
foreach spare [lsort -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $spares]]] {
  puts $spare_file [format "%s,%s,%s,%.3f,%.3f,%s,%d" {*}[lrange $spare 2 end]]
}
close $spare_file
puts "eco1: [llength $spares] spare cells, $used of them used"

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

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

# The new paths: event register, its wire, the counter and the read bits
set new_ends [concat \
  [get_pins -of_objects [get_cells spare_*] -filter "direction == input && name == D"] \
  [get_pins -of_objects [get_cells u_apb_if.rdata_held*] -filter "name == D"]]
with_output_to_variable paths {
  report_checks -path_delay max -scene slow -to $new_ends -group_path_count 40 -format end -digits 3
  report_checks -path_delay min -scene fast -to $new_ends -group_path_count 40 -format end -digits 3
}
set out [open $layout_dir/eco1_paths.rpt w]
puts $out $paths
close $out
puts $paths
