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

check_antennas
check_routed $layout_dir/6_4_hold.drc.rpt

unset_dont_touch $tree_nets
unset_dont_touch $tree_cells

save_stage 6_4_hold

read_signoff_parasitics 6_4_hold
report_stage $layout_dir/6_4_hold.rpt
