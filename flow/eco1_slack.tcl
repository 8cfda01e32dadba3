# ===========================================================================
# eco1_slack.tcl : setup slack at the join candidates of ECO 1
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]

set layout_dir $::env(ECO1_BASE_DIR)
load_corners $top
load_tree_timing
foreach corner {slow fast} {
  foreach scene [list $corner shift_$corner] {
    read_spef -corner $scene $layout_dir/$top.$corner.spef
  }
}

# Worst setup slack at the slow corner through the driver of each net,
# over every path group, the crossings' bounds included
set in  [open $::env(ECO1_CANDIDATES)]
set out [open $::env(ECO1_SLACKS) w]
while {[gets $in name] >= 0} {
  set pins [get_pins -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $pins] != 1} {
    error "eco1: net $name has [llength $pins] drivers"
  }
  set slack [get_property $pins slack_max]
  puts $out "$name $slack"
}
close $in
close $out
