# ===========================================================================
# layout_hooks.tcl : laypnr steps called by the layout stages
# ===========================================================================

# The layout stages under flow/ keep to OpenROAD's commands. The steps
# below use laypnr's own commands or options, and flow/layout_setup.tcl
# sources this file in every stage.

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# repair_design -case_ports also repairs the nets of inputs under case
# analysis (scan_en, test_mode, scan_in).
proc repair_design_all_ports {} {
  repair_design -case_ports
}

proc report_routability {file} {
  check_routability -report_file $file
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Without -max_skew the tree builder spends skew on timing.
proc build_clock_tree {cluster_size max_skew} {
  clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew \
    -apply_ndr none
}

# set_net_routing holds the routers and repairs to the layers, and new
# buffers on the nets take the setting over.
proc keep_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Rounds of repair, reroute and extraction, each undone if it loses.
proc repair_routed {drc_file rules setup_margin slew_margin cap_margin} {
  repair_routed_timing -more_rounds -setup_margin $setup_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    -route_args [list -output_drc $drc_file]
}

proc extract_exact {rules} {
  extract_parasitics -exact -ext_model_file $rules
}

# Hold repair to the margin and no further. Without -hold_missed_only the
# router also pads ends that already meet the margin, for coupling and
# variation, up to about half a percent of the cell area.
proc repair_hold_to_margin {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Opens, dead ends and loops by metal alone, then the router's own rule
# check. Both fail the stage on any fault.
proc check_routed {drc_file} {
  set faults [check_wiring]
  if {$faults > 0} {
    error "check_routed: $faults wiring faults"
  }
  detailed_route -check_only -output_drc $drc_file
}

# The nets are routed first and give way last. In a session without
# timing they keep to the layers of their guides.
proc route_nets_first {nets drc_file} {
  detailed_route -first_nets $nets -output_drc $drc_file -verbose 1
}
