# ===========================================================================
# picture_congestion.tcl : global-route congestion map of the placed block
# ===========================================================================

# The router's own database cannot be read here, so the map comes from
# OpenROAD's global route of the same placement (5_cts.def) under the
# route stage's layer settings. It shows where the placement is crowded,
# not the router's own result.

set layout_dir  $::env(LAYOUT_DIR)
set def_file    [expr {[info exists ::env(PICTURE_CTS_DEF)] ? $::env(PICTURE_CTS_DEF) : "$layout_dir/5_cts.def"}]
set picture_dir [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : "$layout_dir/pictures"}]
set sdc_file    [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "flow/pfl_linker_func.sdc"}]
set threads     [expr {[info exists ::env(PICTURE_THREADS)] ? $::env(PICTURE_THREADS) : 3}]

foreach input [list $def_file $sdc_file] {
  if {![file readable $input]} {
    error "picture_congestion: no input at $input"
  }
}

# ---------------------------------------------------------------------------
# Kit views and layout
# ---------------------------------------------------------------------------

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
                  RM_IHPSG13_2P_256x32_c2_bm_bist}
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_def $def_file

# The router takes its clock nets, and the layers it keeps them to, from the
# timer, and orders the rest by slack, so the functional constraints are
# read as in the route stage.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set_thread_count $threads

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# The trunk rule and the reserved Metal5 tracks come with the DEF.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.0

# A route that ends with overflow still gives a map, so it is allowed here.
file mkdir $picture_dir
file delete $picture_dir/congestion.rpt
global_route -allow_congestion -congestion_report_file $picture_dir/congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Map
# ---------------------------------------------------------------------------

# The heat map is dumped, one row per gcell, and drawn by picture_draw.py.
# OpenROAD's own picture of it is noise at this size and over 1 MB.
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
set csv_file $picture_dir/congestion.csv
gui::dump_heatmap Routing $csv_file

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set out     [open $picture_dir/congestion.boxes w]
puts $out "die $dbu [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [string map {\\ {}} [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

set source [open $csv_file]
gets $source header
set cells 0
while {[gets $source line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  set corners [lmap um [list $x0 $y0 $x1 $y1] {expr {round($um * $dbu)}}]
  puts $out "heat $value [join $corners]"
  incr cells
}
close $source
close $out

puts "picture_congestion: $cells gcells in $picture_dir/congestion.boxes"
if {$cells == 0} {
  error "picture_congestion: empty congestion map in $csv_file"
}
