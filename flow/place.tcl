# ===========================================================================
# place.tcl : placement, scan stitching, design repair, legalization
# ===========================================================================

source [file join [file dirname [info script]] layout_setup.tcl]
source $flow_dir/repair_ledger.tcl

load_stage 3_pdn
load_timing

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Padding
# ---------------------------------------------------------------------------

# Every cell with five or more signal pins, scan flops included, keeps one
# free site on each side.
set padded {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCore]} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals >= 5} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
puts "place: one site of padding on [llength $padded] masters"

# ---------------------------------------------------------------------------
# Global placement and scan chains
# ---------------------------------------------------------------------------

set timing_driven [expr {[info exists ::env(FUNC_SDC)] && [file exists $::env(FUNC_SDC)]}]
set density       0.70

if {$timing_driven} {
  ledger_before place_global
  global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
  ledger_after place_global
} else {
  global_placement -density $density -pad_left 1 -pad_right 1
}

source $flow_dir/scan_stitch.tcl

global_placement -incremental -density $density -pad_left 1 -pad_right 1

# ---------------------------------------------------------------------------
# Repair and legal placement
# ---------------------------------------------------------------------------

# The scan enable, test mode and scan inputs stand under case analysis in
# the functional constraints, and their nets are repaired too.
estimate_parasitics -placement
ledger_before place_design design
repair_design_all_ports
ledger_after place_design

# Setup is repaired here already, with ideal clocks, so that the clock tree
# starts from a placement that meets timing.
if {$timing_driven} {
  estimate_parasitics -placement
  puts "place: before timing repair"
  report_worst_slack -max
  report_tns
  ledger_before place_setup {setup hold}
  repair_timing -setup
  ledger_after place_setup
}
detailed_placement
check_placement -verbose

save_stage 4_place

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_design_area
if {$timing_driven} {
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
}

# Routing estimate with capacity held back for pin access, most on Metal2.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
report_routability $layout_dir/4_place.congestion.rpt
