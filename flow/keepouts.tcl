# ===========================================================================
# keepouts.tcl : macro halos and reserved Metal5 track groups
# ===========================================================================

# Sourced by floorplan.tcl after macros.tcl.

# ---------------------------------------------------------------------------
# Macro halos
# ---------------------------------------------------------------------------

# Rows are cut as well, so that no rail runs under a macro.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10

foreach name $placed_macros {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {max($core_x0, double([$box xMin]) / $dbu - $halo)}]
  set y0 [expr {max($core_y0, double([$box yMin]) / $dbu - $halo)}]
  set x1 [expr {min($core_x1, double([$box xMax]) / $dbu + $halo)}]
  set y1 [expr {min($core_y1, double([$box yMax]) / $dbu + $halo)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# Gaps of the inner rows are kept free of cells from halo to halo, as the
# 80 um gaps were under their halos alone. Every net between the core and
# a band's channel crosses them, and the cells that stood in the 201 um
# gaps (1,024 in the south band's first gap, run gr6) took their Metal2
# for pins of their own.
set inner_row [lsearch -all -inline -regexp $placed_macros {g_parity\\?\[1}]
foreach west $inner_row {
  set west_box [[$block findInst $west] getBBox]
  set east_box ""
  foreach east $inner_row {
    set box [[$block findInst $east] getBBox]
    if {[$box xMin] < [$west_box xMax] || abs([$box yMin] - [$west_box yMin]) > [$core dy] / 2} {
      continue
    }
    if {$east_box eq "" || [$box xMin] < [$east_box xMin]} {
      set east_box $box
    }
  }
  if {$east_box eq ""} {
    continue
  }
  set x0 [expr {double([$west_box xMax]) / $dbu}]
  set x1 [expr {double([$east_box xMin]) / $dbu}]
  set y0 [expr {max($core_y0, double(min([$west_box yMin], [$east_box yMin])) / $dbu - $halo)}]
  set y1 [expr {min($core_y1, double(max([$west_box yMax], [$east_box yMax])) / $dbu + $halo)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
  puts [format "keepouts: no cells in the gap %.2f to %.2f um, y %.2f to %.2f um" $x0 $x1 $y0 $y1]
}

# ---------------------------------------------------------------------------
# Reserved Metal5 groups
# ---------------------------------------------------------------------------

# Groups of 16 adjacent tracks every 64, counted from the die's first Metal5
# track, are closed to the block's signals over the whole die width. The
# power grid keeps its Metal5 straps between them (pdn.tcl).
set reserve_every 64
set reserve_count 16

set metal5       [[ord::get_db_tech] findLayer Metal5]
set metal5_grid  [$block findTrackGrid $metal5]
set metal5_ys    [$metal5_grid getGridY]
set metal5_pitch [expr {[lindex $metal5_ys 1] - [lindex $metal5_ys 0]}]
set die          [$block getDieArea]

set reserved_groups {}
for {set first 0} {$first < [llength $metal5_ys]} {incr first $reserve_every} {
  set last [expr {min($first + $reserve_count, [llength $metal5_ys]) - 1}]
  set y0 [expr {max([$die yMin], [lindex $metal5_ys $first] - $metal5_pitch / 2)}]
  set y1 [expr {min([$die yMax], [lindex $metal5_ys $last] + $metal5_pitch / 2)}]
  odb::dbObstruction_create $block $metal5 [$die xMin] $y0 [$die xMax] $y1
  lappend reserved_groups [list $y0 $y1]
}
puts [format "keepouts: %d reserved Metal5 groups, first track at %.3f um, pitch %.3f um" \
        [llength $reserved_groups] [expr {double([lindex $metal5_ys 0]) / $dbu}] \
        [expr {double($metal5_pitch) / $dbu}]]
