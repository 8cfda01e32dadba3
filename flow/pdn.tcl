# ===========================================================================
# pdn.tcl : power grid, macro grids and supply pins
# ===========================================================================

source [file join [file dirname [info script]] layout_setup.tcl]

load_stage 2_scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Metal5 strap places
# ---------------------------------------------------------------------------

# Metal5 straps lie only in the 48 free tracks between two reserved groups
# (keepouts.tcl), which repeat every 64 tracks from the die's first Metal5
# track. Offsets are strap centres, counted in each grid from its own edge.
set metal5       [[ord::get_db_tech] findLayer Metal5]
set metal5_ys    [[$block findTrackGrid $metal5] getGridY]
set metal5_pitch [expr {double([lindex $metal5_ys 1] - [lindex $metal5_ys 0]) / $dbu}]
set metal5_first [expr {double([lindex $metal5_ys 0]) / $dbu}]
set group_period [expr {64 * $metal5_pitch}]
set free_bottom  [expr {$metal5_first + 15.5 * $metal5_pitch}]
set free_height  [expr {48 * $metal5_pitch}]
set m5_width     2.0

proc metal5_offset {grid_y free_y} {
  global free_bottom group_period
  set offset [expr {fmod($free_bottom + $free_y - $grid_y, $group_period)}]
  if {$offset < 0} {
    set offset [expr {$offset + $group_period}]
  }
  return [format %.3f $offset]
}

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# Metal4 straps join every rail, including the rails under a reserved group,
# which no via stack may take up to Metal5.
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4    -width 1.20 -pitch 50.4 -offset 12.0
add_pdn_stripe -grid core -layer Metal5    -width $m5_width -spacing 2.0 \
  -pitch $group_period -offset [metal5_offset $core_y0 [expr {$free_height / 2.0 - 2.0}]]
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 52.48 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

# Each SRAM has its supply pins upright on Metal4, VDDARRAY! only 19 um
# long on the small macros. A grid of its own per macro puts two VDD straps
# 1 um inside the edges of each free gap and two VSS straps between them,
# so every supply pin meets a strap of its net wherever the macro stands.
set macro_straps [list \
  VDD 2.0 \
  VSS 7.0 \
  VSS [expr {$free_height - 7.0}] \
  VDD [expr {$free_height - 2.0}]]

set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pattern [list "^[regsub -all {[][\\.]} [$inst getName] .]\$"]
  set y0      [expr {double([[$inst getBBox] yMin]) / $dbu}]
  define_pdn_grid -name macro_$index -voltage_domains CORE -macro -instances $pattern \
    -grid_over_boundary
  foreach {net free_y} $macro_straps {
    add_pdn_stripe -grid macro_$index -layer Metal5 -width $m5_width -nets $net \
      -pitch $group_period -offset [metal5_offset $y0 $free_y]
  }
  add_pdn_connect -grid macro_$index -layers {Metal4 Metal5}
  add_pdn_connect -grid macro_$index -layers {Metal5 TopMetal1}
  incr index
}

pdngen

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $layout_dir/3_pdn.$net.grid.rpt
}

save_stage 3_pdn
