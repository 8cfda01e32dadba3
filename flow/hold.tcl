# ===========================================================================
# hold.tcl : hold repair after the trunk reroute
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/repair_ledger.tcl

load_corners 6_3_trunks
source $flow_dir/padding.tcl
puts "hold: one site of padding on [set_rule_padding] masters"
load_tree_timing
add_sram_hold_margin

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------

# The trunk reroute runs after the last repair and can lengthen a tree net.
# In the release 3.0 layout it made the gated tree of one lane stage 0.30 ns
# later than that of the stage before it at the fast corner, and 24 direct
# register-to-register paths of the lane missed hold by up to 0.060 ns in
# the sign-off (run pl60). Hold is repaired here on the extracted wires with
# the tree held, so that the trunks keep their layers, and the new buffers
# are routed alone.
read_signoff_parasitics 6_4_hold
report_worst_slack -min -digits 3

lassign [tree_objects $block [clock_trunk_names]] tree_nets tree_cells
set_dont_touch $tree_nets
set_dont_touch $tree_cells
set constant_ports [get_ports {test_mode scan_en}]
set_mode func
set_case_analysis 0 $constant_ports

global_route -start_incremental
ledger_before hold_repair hold
repair_hold_to_margin 0.05
ledger_after hold_repair
detailed_placement
check_placement -verbose
global_route -end_incremental

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

# Eight threads, whatever the stage setting, so that the route repeats.
set_thread_count 8
detailed_route -output_drc $layout_dir/6_4_hold.drc.rpt -verbose 1

# ---------------------------------------------------------------------------
# Nets routed again for the sign-off's extraction
# ---------------------------------------------------------------------------

# The sign-off's extraction leaves a legal route split where a Metal2 run
# ends in a pin via above a T-junction of its own net: in layout pl64 it
# kept pin A1 of net _080719_ apart from the other four (runs r31 and
# ci39), and the parasitics check failed. Each listed net is routed again
# with a Metal2 box closed over that run, which gives it a jog that the
# extraction joins. A box outside the net's wire stops the stage, so that
# a listing that no longer fits the layout is seen.
set split_nets {
  _080719_ {117.98 1401.50 118.18 1403.00}
}
set metal2 [[ord::get_db_tech] findLayer Metal2]
set closed {}
global_route -start_incremental
dict for {name box} $split_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "hold: net $name of the split list has no route"
  }
  lassign [lmap value $box {expr {round($value * [$block getDbUnitsPerMicron])}}] x0 y0 x1 y1
  set extent [[$net getWire] getBBox]
  if {[$extent xMin] > $x0 || [$extent xMax] < $x1 || [$extent yMin] > $y0 || [$extent yMax] < $y1} {
    error "hold: net $name no longer covers its box"
  }
  lappend closed [odb::dbObstruction_create $block $metal2 $x0 $y0 $x1 $y1]
  odb::dbWire_destroy [$net getWire]
  puts "hold: net $name routed again"
}
global_route -end_incremental
detailed_route -output_drc $layout_dir/6_4_hold.drc.rpt -verbose 1
foreach obstruction $closed {
  odb::dbObstruction_destroy $obstruction
}

check_antennas
check_routed $layout_dir/6_4_hold.drc.rpt

unset_dont_touch $tree_nets
unset_dont_touch $tree_cells

save_stage 6_4_hold

read_signoff_parasitics 6_4_hold
report_stage $layout_dir/6_4_hold.rpt
