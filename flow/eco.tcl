# ===========================================================================
# eco.tcl : SRAM clock buffers sized on the routed database
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/repair_ledger.tcl

load_corners 6_route
load_tree_timing
add_sram_hold_margin

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Read captures by SRAM
# ---------------------------------------------------------------------------

# Worst setup slack from the macro's outputs at the slow corner, and worst
# hold slack at its inputs and at its captures at the fast corner.
proc path_slack {scene delay args} {
  set paths [find_timing_paths -scene $scene -path_delay $delay -group_path_count 1 \
               -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

proc sram_slacks {macro} {
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set inputs  [get_pins -of_objects $macro -filter "direction == input"]
  list [path_slack slow max -from $outputs] [path_slack fast min -from $outputs] \
    [path_slack fast min -to $inputs]
}

proc sram_clock_buffer {macro} {
  set pin [lindex [sram_clock_pins $macro] 0]
  set net [get_nets -of_objects $pin]
  get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]
}

proc report_srams {title} {
  puts "eco: $title"
  puts [format "eco: %-62s %-14s %8s %8s %8s" macro buffer read_setup read_hold write_hold]
  foreach macro [get_cells -hierarchical *u_macro] {
    lassign [sram_slacks $macro] setup read_hold write_hold
    puts [format "eco: %-62s %-14s %8.3f %8.3f %8.3f" [get_full_name $macro] \
            [get_property [sram_clock_buffer $macro] ref_name] $setup $read_hold $write_hold]
  }
}

read_signoff_parasitics 6_2_eco
report_srams "before, on the flow's extraction"

# ---------------------------------------------------------------------------
# Clock buffer sizes
# ---------------------------------------------------------------------------

# Each SRAM's own clock buffer stands at the tree net that feeds it and
# drives 300 um or more of wire to the macro. Where a read capture keeps
# less than eco_margin, a stronger buffer brings the clock pin earlier. The
# margin covers the sign-off's extraction, which read one such path 45 ps
# worse than the flow (run cl1). The wires stay as routed while the sizes
# are compared, since only the driver changes.
set eco_margin 0.10
set eco_sizes  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

ledger_before eco_resize setup
global_route -start_incremental
set resized {}
foreach macro [get_cells -hierarchical *u_macro] {
  lassign [sram_slacks $macro] setup read_hold write_hold
  if {$setup >= $eco_margin} {
    continue
  }
  set buffer [get_full_name [sram_clock_buffer $macro]]
  set kept   [list [get_property [get_cells $buffer] ref_name] $setup]
  foreach cell $eco_sizes {
    replace_cell $buffer $cell
    lassign [sram_slacks $macro] setup read_hold write_hold
    if {$setup > [lindex $kept 1] && $read_hold >= 0.0 && $write_hold >= 0.0} {
      set kept [list $cell $setup]
    }
  }
  replace_cell $buffer [lindex $kept 0]
  lappend resized $buffer
  puts [format "eco: %s now %s, read setup %.3f ns" $buffer {*}$kept]
}

detailed_placement
check_placement -verbose
global_route -end_incremental
ledger_after eco_resize

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

# Eight threads, whatever the stage setting, so that the route repeats.
set_thread_count 8
detailed_route -output_drc $layout_dir/6_2_eco.drc.rpt -verbose 1

check_antennas
check_routed $layout_dir/6_2_eco.drc.rpt

save_stage 6_2_eco

read_signoff_parasitics 6_2_eco
report_srams "after [llength $resized] buffers resized"
report_stage $layout_dir/6_2_eco.rpt
