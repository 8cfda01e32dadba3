# ===========================================================================
# macros.tcl : SRAM bands and accumulator island by instance query
# ===========================================================================

# Sourced by floorplan.tcl, which sets the core, the band sizes and the gaps.

set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------

# Instances of one master, by the indices that their names give for each
# key, such as {parity bank} for u_cluster_store.g_parity[1].g_bank[2]...
proc macros_of {master_name keys} {
  global block
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [$inst getName]
    set index {}
    foreach key $keys {
      if {![regexp [format {g_%s\\?\[(\d+)} $key] $name -> value]} {
        error "macros: no $key index in $name"
      }
      lappend index $value
    }
    dict set found $index $name
  }
  return $found
}

# Edge that holds the signal pins of a master, in its own frame.
proc pin_edge {master_name} {
  global db
  set master [$db findMaster $master_name]
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box yMin] < [$master getHeight] / 2} {
      incr low
    } else {
      incr high
    }
  }
  return [expr {$low >= $high ? "bottom" : "top"}]
}

# Orientation that turns a master's pins to face up or down.
proc facing {master_name direction} {
  set edge [pin_edge $master_name]
  if {($direction eq "down") == ($edge eq "bottom")} {
    return R0
  }
  return MX
}

proc on_grid {value step} {
  return [expr {round($value / $step) * $step}]
}

set placed_macros {}
proc put_macro {name x y orientation} {
  global placed_macros
  set x [on_grid $x 0.48]
  set y [on_grid $y 0.005]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  lappend placed_macros $name
  puts [format "macros: %-60s %8.2f %8.2f %s" $name $x $y $orientation]
}

set track_macros   [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist {parity half}]
set cluster_macros [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist {parity bank}]
set acc_macros     [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist {bank}]
if {[dict size $track_macros] != 4 || [dict size $cluster_macros] != 8 || [dict size $acc_macros] != 2} {
  error "macros: expected 4, 8 and 2 SRAMs, found [dict size $track_macros],\
         [dict size $cluster_macros] and [dict size $acc_macros]"
}

# ---------------------------------------------------------------------------
# Columns
# ---------------------------------------------------------------------------

# Column 0 stands at the west edge. The pins of the north edge use the wider
# gap between columns 1 and 2 of the north band's outer row.
set column_x [list $core_x0 \
                   [expr {$core_x0 + $track_width + $column_gap}] \
                   [expr {$core_x0 + 2.0 * $track_width + $column_gap + $north_gap}]]
set north_gap_x0 [expr {[lindex $column_x 1] + $track_width}]
set north_gap_x1 [lindex $column_x 2]

# Every net between the core and a band's channel passes a gap between the
# macros of the band's inner row, since Metal1 to Metal4 are blocked over
# the SRAMs. With the columns above, the 80 um gaps of both bands were full
# at global route (166 nets on 167 Metal2 tracks in run r12) while the 163
# um at the east edge were less than half used, and nets into the first
# column's channels went round by the second gap, up to 4 mm long, setting
# the worst ends. In the south band column 2 therefore stands at the east
# edge and column 1 midway, two gaps of 201 um. In the north band column 1
# of the outer row stays next to the pins, and that of the inner row moves
# east up to the pins' west end, which no macro of the band may cover, for
# a first gap of 110 um. Column 2 moves east as far, so that the second
# gap keeps its width: at the east edge it left the far end of channel 2
# with no gap near it, and a net from there went 1.9 mm round (run gr5).
set south_x2    [expr {floor(($core_x1 - $cluster_width) / 0.48) * 0.48}]
set south_gap   [expr {($south_x2 - $core_x0 - 2.0 * $track_width) / 2.0}]
set south_x     [list $core_x0 [expr {$core_x0 + $track_width + $south_gap}] $south_x2]
set north_pin_x [expr {($north_gap_x0 + $north_gap_x1 - $north_pins * $pin_pitch) / 2.0}]
set north_shift [expr {floor(($north_pin_x - $track_width) / 0.48) * 0.48 - [lindex $column_x 1]}]
set outer_x     [lreplace $column_x 2 2 [expr {[lindex $column_x 2] + $north_shift}]]
set inner_x     [lreplace $outer_x 1 1 [expr {[lindex $column_x 1] + $north_shift}]]

# ---------------------------------------------------------------------------
# North band: cluster store banks 0 to 2
# ---------------------------------------------------------------------------

# Each column holds the ping macro in the outer row and the pong macro in
# the inner row, their pins facing the channel between them.
set master  RM_IHPSG13_1P_64x64_c2_bm_bist
set outer_y [expr {$core_y1 - $cluster_height}]
set inner_y [expr {$outer_y - $channel - $cluster_height}]
foreach bank {0 1 2} {
  put_macro [dict get $cluster_macros [list 0 $bank]] [lindex $outer_x $bank] $outer_y \
    [facing $master down]
  put_macro [dict get $cluster_macros [list 1 $bank]] [lindex $inner_x $bank] $inner_y \
    [facing $master up]
}
set north_band_y0 $inner_y

# ---------------------------------------------------------------------------
# South band: track store and cluster store bank 3
# ---------------------------------------------------------------------------

# The half (slot parity) picks the column of the track store, and the event
# parity the row.
set master  RM_IHPSG13_1P_256x64_c2_bm_bist
set outer_y $core_y0
set inner_y [expr {$core_y0 + $track_height + $channel}]
foreach half {0 1} {
  set x [lindex $south_x $half]
  put_macro [dict get $track_macros [list 0 $half]] $x $outer_y [facing $master up]
  put_macro [dict get $track_macros [list 1 $half]] $x $inner_y [facing $master down]
}

set master  RM_IHPSG13_1P_64x64_c2_bm_bist
set x       [lindex $south_x 2]
set inner_y [expr {$core_y0 + $cluster_height + $channel}]
put_macro [dict get $cluster_macros {0 3}] $x $outer_y [facing $master up]
put_macro [dict get $cluster_macros {1 3}] $x $inner_y [facing $master down]
set south_band_y1 [expr {$core_y0 + $track_height + $channel + $track_height}]

# ---------------------------------------------------------------------------
# Accumulator island
# ---------------------------------------------------------------------------

# Both two-port macros face one channel, east of the middle, with the
# formatter's strip left free between the island and the east edge.
set master      RM_IHPSG13_2P_256x32_c2_bm_bist
set east_strip  [expr {max(200.0, 0.1 * ($core_x1 - $core_x0))}]
set island_x    [expr {$core_x1 - $east_strip - $acc_width}]
set middle_y    [expr {($north_band_y0 + $south_band_y1) / 2.0}]
set lower_y     [expr {$middle_y - $channel / 2.0 - $acc_height}]
set upper_y     [expr {$middle_y + $channel / 2.0}]
put_macro [dict get $acc_macros 0] $island_x $upper_y [facing $master down]
put_macro [dict get $acc_macros 1] $island_x $lower_y [facing $master up]

foreach name $placed_macros {
  [$block findInst $name] setPlacementStatus LOCKED
}
