# ===========================================================================
# eco1_paths.tcl : slack of the new paths of ECO 1
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]

# The ECO layout with the parasitics that the sign-off extracted from it
load_corners $top
load_tree_timing
set spef_dir $::env(ECO1_SPEF_DIR)
foreach {corner file} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  foreach scene [list $corner shift_$corner] {
    read_spef -corner $scene $spef_dir/$file.spef
  }
}

set used [split [string trim [exec cut -d, -f2 $::env(ECO1_MAP) | grep {^spare_.*sdfrbpq} | sort -u]] \n]
set groups [dict create \
  "event register"         [lindex [lsearch -all -inline $used spare_grid*] 0] \
  "second event register"  [lsearch -all -inline $used spare_counter1_*] \
  "counter bits"           [concat [lsearch -all -inline $used spare_counter3_*] [lsearch -all -inline $used spare_counter4_*]]]

proc worst {scene delay pins} {
  set paths [find_timing_paths -scene $scene -path_delay $delay -to $pins -group_path_count 1000 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "none"
  }
  format %.3f [get_property [lindex $paths 0] slack]
}

puts [format "eco1 paths: %-24s %8s %8s %8s %8s" ends setup hold recovery removal]
dict for {name cells} $groups {
  set d_pins [get_pins -of_objects [get_cells $cells] -filter "name == D"]
  set r_pins [get_pins -of_objects [get_cells $cells] -filter "name == RESET_B"]
  puts [format "eco1 paths: %-24s %8s %8s %8s %8s" $name [worst slow max $d_pins] [worst fast min $d_pins] \
          [worst slow max $r_pins] [worst fast min $r_pins]]
}
set read_pins {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend read_pins [get_pins "u_apb_if.rdata_held\[$bit\]*/D"]
}
puts [format "eco1 paths: %-24s %8s %8s %8s %8s" "read data bits 0 to 15" [worst slow max $read_pins] \
        [worst fast min $read_pins] - -]
