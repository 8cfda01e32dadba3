# ===========================================================================
# route.tcl : global route, antenna repair, detailed route
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/repair_ledger.tcl

load_corners 5_cts
source $flow_dir/padding.tcl
puts "route: one site of padding on [set_rule_padding] masters"
load_tree_timing
add_sram_hold_margin

# Estimates on the global routes take each layer's resistance from the
# technology LEF, as the extraction does. The platform's values read
# Metal2 and Metal3 at five and three times the LEF's 0.52 ohm a um and a
# via at 2 ohm where the LEF gives 20. A net of run r12 that the global
# route laid 4.4 mm long, mostly on Metal3, read 5.8 kohm there, and its
# detailed route of 4.0 mm was extracted at 2.5 kohm.
set lef_values [lef_resistances]
set tech       [ord::get_db_tech]
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set width [expr {double([[$tech findLayer $name] getWidth]) / [$tech getDbUnitsPerMicron]}]
  set_layer_rc -layer $name -resistance [expr {[dict get $lef_values $name] / $width / 1000.0}]
}
foreach name {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $name -resistance [expr {[dict get $lef_values $name] / 1000.0}]
}

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Layers and clock trunks
# ---------------------------------------------------------------------------

# TopMetal1 carries the grid and TopMetal2 belongs to the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set trunk_file [open $layout_dir/clock_trunks.txt]
set trunks [split [string trim [read $trunk_file]] \n]
close $trunk_file
foreach name $trunks {
  assign_ndr -ndr clock_trunk -net $name
}
keep_net_layers [get_nets $trunks] Metal4-Metal5

# No capacity is held back for pin access. Every net between the core and
# a band's channel passes the gaps between macro columns, where no cell
# stands, and a share held back there sends nets round whole columns: at
# 0.3 some ran over 3 mm and setup missed by 6 ns, at 0 nothing overflows
# and the layers are 28% used.
set_global_routing_layer_adjustment Metal2-Metal5 0.0

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Without -allow_congestion the route stops if it ends with overflow.
global_route -congestion_report_file $layout_dir/6_1_global.congestion.rpt -verbose
estimate_parasitics -global_routing

# The router may drop a rule to ease congestion (GRT-0273).
proc trunks_without_rule {block trunks} {
  set missing {}
  foreach name $trunks {
    if {[[$block findNet $name] getNonDefaultRule] eq "NULL"} {
      lappend missing $name
    }
  }
  return $missing
}
puts "route: [llength [trunks_without_rule $block $trunks]] trunk nets without their rule"

# Plain repair of slew and load on the global routes. Repair buffers from
# placement drive nets that the route has stretched round the macro columns
# (0.42 pF on one lane register, 1.05 ns slew).
set route_worst [sta::worst_slack -max]
set route_total [sta::total_negative_slack -max]
global_route -start_incremental
ledger_before route_design design
repair_design
ledger_after route_design
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Setup repair on the global routes, for the ends that a route round the
# macro columns has left far behind. The tree is left as it is.
global_route -start_incremental
ledger_before route_setup setup
repair_timing -setup -skip_last_gasp
ledger_after route_setup
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

save_stage 6_1_global
report_stage $layout_dir/6_1_global.rpt

# Detailed routing starts only from a route that the repairs on extracted
# wires have been seen to recover. With the wider band gaps, the read
# captures in their channels and the estimates on the LEF's resistances,
# the flow's final setup slack stood 0.50 to 1.61 ns above this figure
# (runs c2, gr8 and c1: -0.444 ns worst and -0.86 ns total here for
# +0.060 ns final, -0.903 and -8.7 for +0.061, -1.586 and -44.0 for
# +0.028). The worst end is held at twice the worst of release 1.2. The
# total was held at -10 ns, just beyond gr8, until the first layouts of
# release 2.0, whose larger lane and write-data groups stopped a route at
# -0.873 and -25.8 ns that ended at +0.024 ns (run pl24), so it now lies
# beyond c1's -44 ns, which also closed. The worst end was held at -1.0 ns
# until the first layout with the lossless links and the bank-0 queue band
# stopped at -1.983 and -41.3 ns; run past the gate it ended at +0.102 ns
# at the sign-off (-0.085 on the flow's own extraction, run pl39), 2.09 ns
# above this figure, as the route rounds buffer the write-data nets that
# the global route lays round the north macro row. It now lies at -2.0 ns.
# A route further out has lost the clock at placement or in the tree, as
# the 80 um gaps did (-4.20 ns in r12).
set gate_worst -2.0
set gate_total -50.0
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set summary [open $layout_dir/6_1_global.summary w]
puts $summary [format "global route before repair: setup %.3f ns worst, %.3f ns total" $route_worst $route_total]
puts $summary [format "global route after repair:  setup %.3f ns worst, %.3f ns total" $worst $total]
close $summary

# A run that judges the floorplan and placement alone ends here
# (make global-route).
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
  exit
}

if {$worst < $gate_worst || $total < $gate_total} {
  error [format "route: setup %.3f ns worst, %.3f ns total at global route, limits %.2f and %.1f" \
           $worst $total $gate_worst $gate_total]
}

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

ledger_before route_antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
ledger_after route_antennas
check_placement -verbose
check_antennas

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# Eight threads, whatever the stage setting, so that the route repeats.
set_thread_count 8
detailed_route -output_drc $layout_dir/6_route.drc.rpt -verbose 1

save_stage 6_2_detail

set missing [trunks_without_rule $block $trunks]
if {[llength $missing]} {
  error "route: [llength $missing] trunk nets lost their rule, such as [lindex $missing 0]"
}

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------

# Rounds of repair, reroute and extraction, each undone if it loses. The
# tree is held, as in the tree stage. Slew, load and setup keep a margin
# for the sign-off's slow extraction, which reads wires about a tenth
# heavier.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
lassign [tree_objects $block $trunks] tree_nets tree_cells
set_dont_touch $tree_nets
set_dont_touch $tree_cells
ledger_before route_routed {design setup hold}
with_lef_resistance {
  repair_routed $layout_dir/6_route.drc.rpt $rules 0.05 10 10
}
ledger_after route_routed

# ---------------------------------------------------------------------------
# Repair on the sign-off's parasitics
# ---------------------------------------------------------------------------

# Two rounds on the scaled corners, which read the slow corner heavier than
# the repair above; the second takes in the wires that the first one laid.
# Test mode and scan enable are constant in both modes, so the timer gives
# their nets no slew and the repairs pass them by, though the sign-off holds
# them to the limits. Their case analysis is lifted while limits are
# repaired. New nets are priced by estimate here, so the margins are
# doubled.
#
# Hold is repaired only at ends under the margin of 0.02 ns. The router's
# padding of the ends above it took 1,916 cells in the first round of run
# r12, where one end missed hold.
#
# The scan-enable tree is held from placement on, so that the repairs keep
# it as built. Where its routed wires detour round a macro row they reach
# past the slew limit (4.5 to 5.0 ns at flip-flops of the south band in run
# r11, against 2.5), so it is released while limits are repaired here.
set constant_ports [get_ports {test_mode scan_en}]
set enable_cells   [get_cells -quiet scan_enable_*]
set enable_nets    [get_nets -quiet scan_enable_*]
for {set round 1} {$round <= 2} {incr round} {
  read_signoff_parasitics 6_route
  global_route -start_incremental
  set_mode func
  unset_case_analysis $constant_ports
  unset_dont_touch $enable_cells
  unset_dont_touch $enable_nets
  ledger_before route_round${round}_design design
  repair_design -slew_margin 20 -cap_margin 20
  ledger_after route_round${round}_design
  set enable_cells [get_cells -quiet scan_enable_*]
  set enable_nets  [get_nets -quiet scan_enable_*]
  set_dont_touch $enable_cells
  set_dont_touch $enable_nets
  set_case_analysis 0 $constant_ports
  ledger_before route_round${round}_setup setup
  repair_timing -setup -setup_margin 0.08
  ledger_after route_round${round}_setup
  ledger_before route_round${round}_hold hold
  repair_hold_to_margin 0.02
  ledger_after route_round${round}_hold
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $layout_dir/6_route.drc.rpt -verbose 1
}

unset_dont_touch $tree_nets
unset_dont_touch $tree_cells

save_stage 6_route

check_antennas
check_routed $layout_dir/6_route.drc.rpt
