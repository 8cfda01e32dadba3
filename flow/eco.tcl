# ===========================================================================
# eco.tcl : SRAM clock buffers sized on the routed database
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/repair_ledger.tcl

load_corners 6_route
source $flow_dir/padding.tcl
puts "eco: one site of padding on [set_rule_padding] masters"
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
ledger_after eco_resize

# ---------------------------------------------------------------------------
# Register clock-pin slew
# ---------------------------------------------------------------------------

# The sign-off holds every register clock pin to 150 ps of slew at the
# typical corner, which the flow does not time. Register clock pins read
# 1.57 to 1.69 times their typical slew at the slow corner (run pl58), so
# the tree driver of a register that reads more than 0.22 ns there is
# sized up until it reads less. In pl58 a size-1 delay buffer of the tree
# drove 212 um of wire to one lane register, 155 ps at the typical corner.
set clock_pin_slew 0.22
set clock_sizes    {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

ledger_before eco_clock_slew setup
set clock_drivers {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^sg13g2_s?dfr} [get_property $cell ref_name]]} {
    continue
  }
  if {[get_property $pin slew_max] <= $clock_pin_slew} {
    continue
  }
  set net    [get_nets -of_objects $pin]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set master [get_property $driver ref_name]
  if {![regexp {^sg13g2_buf_[0-9]+$} $master]} {
    error "eco: [get_full_name $pin] reads [get_property $pin slew_max] ns behind $master"
  }
  set start [lsearch -exact $clock_sizes $master]
  foreach size [lrange $clock_sizes [expr {$start + 1}] end] {
    replace_cell [get_full_name $driver] $size
    if {[get_property $pin slew_max] <= $clock_pin_slew} {
      break
    }
  }
  if {[get_property $pin slew_max] > $clock_pin_slew} {
    error "eco: [get_full_name $pin] still reads [get_property $pin slew_max] ns"
  }
  lappend clock_drivers [get_full_name $driver]
  puts [format "eco: %s from %s to %s for %s, %.3f ns" [get_full_name $driver] $master \
          [get_property $driver ref_name] [get_full_name $pin] [get_property $pin slew_max]]
}
ledger_after eco_clock_slew
puts "eco: [llength $clock_drivers] tree drivers sized for register clock-pin slew"

# ---------------------------------------------------------------------------
# Last limits and setup
# ---------------------------------------------------------------------------

# The route stage's last detailed route can leave a net just over a limit
# or an end just short of setup: in run fx1 one data pin read 2.498 ns of
# slew against Liberty's 2.507 (2.511 in the sign-off) behind a detour of
# its wire, and one clock-gate enable -0.017 ns. Limits are repaired once
# more with the route stage's margins, scan enable and test mode released
# as there, and setup by sizing alone, so that the placement stays. The
# clock tree is held.
lassign [tree_objects $block [clock_trunk_names]] tree_nets tree_cells
set_dont_touch $tree_nets
set_dont_touch $tree_cells
set constant_ports [get_ports {test_mode scan_en}]
set enable_cells   [get_cells -quiet scan_enable_*]
set enable_nets    [get_nets -quiet scan_enable_*]
set_mode func
unset_case_analysis $constant_ports
unset_dont_touch $enable_cells
unset_dont_touch $enable_nets
ledger_before eco_design design
repair_design -slew_margin 20 -cap_margin 20
ledger_after eco_design
set_dont_touch [get_cells -quiet scan_enable_*]
set_dont_touch [get_nets -quiet scan_enable_*]
set_case_analysis 0 $constant_ports
ledger_before eco_setup setup
repair_timing -setup -setup_margin 0.03 -sequence {size buffer}
ledger_after eco_setup
unset_dont_touch $tree_nets
unset_dont_touch $tree_cells

# A pin that the wire alone takes near the slew limit lies behind a detour
# that no driver size mends: in run fx2 a sg13g2_buf_16 drove one data pin
# through 1.7 mm of wire each way round the south band, to 2.498 ns on the
# flow's extraction and 2.511 in the sign-off's. repair_design prices such
# a net by estimate and passed it by. Each net with a pin over 80% of the
# limit on the extracted wires gets wires of twice the width, half the
# resistance, and is routed again.
set wide_slew 2.0
set wide_nets [dict create]
unset_case_analysis $constant_ports
foreach scene {slow shift_slow} {
  with_output_to_variable text {
    report_check_types -max_slew -scenes $scene -max_count 500 -digits 4
  }
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+} $line -> name slew] \
          && $slew > $wide_slew} {
      set pin [sta::find_pin $name]
      set net [expr {$pin eq "NULL" ? "NULL" : [$pin net]}]
      if {$net eq "NULL" || $net eq ""} {
        set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
      }
      if {$net eq "NULL" || $net eq ""} {
        error "eco: no net for pin $name over the slew bound"
      }
      dict set wide_nets [get_full_name $net] $slew
    }
  }
}
set_case_analysis 0 $constant_ports
create_ndr -name wide_wire -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
dict for {name slew} $wide_nets {
  set net [$block findNet $name]
  assign_ndr -ndr wide_wire -net $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] end]
  $iterm disconnect
  $iterm connect $net
  puts [format "eco: %s at %.3f ns of slew, routed again at twice the width" $name $slew]
}
puts "eco: [dict size $wide_nets] nets widened"

detailed_placement
check_placement -verbose
global_route -end_incremental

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
