# ===========================================================================
# floorplan.tcl : die, rows, tracks, macros, pins and keep-outs
# ===========================================================================

source [file join [file dirname [info script]] layout_setup.tcl]

read_kit_views
read_verilog $::env(SYNTH_NETLIST)
link_design $top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Cell and macro area
# ---------------------------------------------------------------------------

# Flops are counted at the size of their scan twin, because every one is
# swapped in the next stage, before anything is placed.
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set db [ord::get_db]
proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area      0.0
set scan_cell_area 0.0
set macro_area     0.0
set macro_count    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twin [$master getName]]} {
    set area [master_area [$db findMaster [dict get $scan_twin [$master getName]]]]
  }
  set scan_cell_area [expr {$scan_cell_area + $area}]
}

# ---------------------------------------------------------------------------
# Die and core
# ---------------------------------------------------------------------------

# The outline was fixed at the RTL freeze, at 58% starting utilization of
# the frozen netlist, and no longer follows the netlist. Margins are whole
# numbers of sites and rows (and so of both track pitches), so the rows
# and the tracks start in step.
set die_width   $::env(DIE_WIDTH)
set die_height  $::env(DIE_HEIGHT)
set site_width  0.48
set row_height  3.78
set margin_x    10.08
set margin_y    11.34
set core_width  [expr {$die_width - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]

set sites [expr {round($core_width / $site_width)}]
set rows  [expr {round($core_height / $row_height)}]
if {abs($sites * $site_width - $core_width) > 1e-6 || abs($rows * $row_height - $core_height) > 1e-6} {
  error [format "floorplan: core %.2f x %.2f um is not a whole number of sites and rows" \
           $core_width $core_height]
}

# Macro bands and island. The north pins take every other Metal4 track in
# one gap of the north band, with 30 um to spare on either side.
set halo          40.0
set channel       180.0
set column_gap    80.0
set pin_pitch     0.96
set north_pins    [llength [lsearch -all -inline -regexp \
                    [lmap bterm [$block getBTerms] {$bterm getName}] \
                    {^(apb_|scan_|test_mode|clk$|pclk$|rst_n$|presetn$)}]]
set north_gap     [expr {max($column_gap, ceil($north_pins * $pin_pitch + 60.0))}]

proc master_size {name} {
  global db dbu
  set master [$db findMaster $name]
  return [list [expr {double([$master getWidth]) / $dbu}] \
               [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size RM_IHPSG13_1P_256x64_c2_bm_bist] track_width track_height
lassign [master_size RM_IHPSG13_1P_64x64_c2_bm_bist]  cluster_width cluster_height
lassign [master_size RM_IHPSG13_2P_256x32_c2_bm_bist] acc_width acc_height

# three columns of 784.48 um and two gaps across, both bands, the island
# and the halos towards the middle over 200 um of cells down
set north_band  [expr {2.0 * $cluster_height + $channel}]
set south_band  [expr {2.0 * $track_height + $channel}]
set island      [expr {2.0 * $acc_height + $channel}]
set min_width   [expr {3.0 * $track_width + $column_gap + $north_gap + 1.0}]
set min_height  [expr {$north_band + $south_band + $island + 4.0 * $halo + 200.0}]

# The bands and the island must fit in the fixed core.
if {$min_width > $core_width || $min_height > $core_height} {
  error [format "floorplan: bands need %.1f x %.1f um, the core is %.1f x %.1f um" \
           $min_width $min_height $core_width $core_height]
}

puts [format "floorplan: cells %.0f um2 (%.0f with scan flops), %d macros %.0f um2" \
        $cell_area $scan_cell_area $macro_count $macro_area]
puts [format "floorplan: die %.2f x %.2f um (aspect %.4f), core %.2f x %.2f um, %d rows" \
        $die_width $die_height [expr {$die_width / $die_height}] \
        $core_width $core_height $rows]
puts [format "floorplan: starting utilization %.1f %%" \
        [expr {100.0 * ($scan_cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] \
                   [expr {$margin_y + $core_height}]]

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------

# Vertical tracks on the cells' 0.48 um sites and horizontal ones on the
# 0.42 um grid of the rows, on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -x_offset 0 -y_pitch 0.42 -y_offset 0
}
make_tracks TopMetal1

# Clock trunks run on Metal4 and Metal5 only.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# ---------------------------------------------------------------------------
# Macros, pins and keep-outs
# ---------------------------------------------------------------------------

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/keepouts.tcl

save_stage 1_floorplan
