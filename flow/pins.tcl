# ===========================================================================
# pins.tcl : port pins by edge, evenly spread
# ===========================================================================

# Sourced by floorplan.tcl after macros.tcl, whose band edges it uses.

proc ports_like {pattern} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

# Spreads pins evenly over a stretch of one edge, on the layer's tracks.
proc spread_pins {names edge layer from to} {
  global die_width die_height
  set count [llength $names]
  set step  [expr {($to - $from) / $count}]
  set pitch [expr {$edge in {west east} ? 0.42 : 0.48}]
  set index 0
  foreach name $names {
    set along [expr {round(($from + ($index + 0.5) * $step) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list 0.0 $along] }
      east  { set location [list $die_width $along] }
      north { set location [list $along $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins: %3d on the %s edge from %.1f to %.1f um, %.2f um apart" \
          $count $edge $from $to $step]
}

# ---------------------------------------------------------------------------
# West: tracks and clusters
# ---------------------------------------------------------------------------

# The pins sit between the bands, where Metal3 reaches the core: tracks to
# the south, next to the track store, clusters to the north.
set middle_y0 [expr {$south_band_y1 + $halo}]
set middle_y1 [expr {$north_band_y0 - $halo}]
set middle_h  [expr {$middle_y1 - $middle_y0}]

set track_ports   [concat [ports_like trk_valid*] [ports_like trk_start] [ports_like trk_data*]]
set cluster_ports [concat [ports_like clu_valid*] [ports_like clu_start] [ports_like clu_data*]]
set west_count    [expr {[llength $track_ports] + [llength $cluster_ports]}]
set west_split    [expr {$middle_y0 + $middle_h * [llength $track_ports] / $west_count}]
spread_pins $track_ports   west Metal3 $middle_y0  $west_split
spread_pins $cluster_ports west Metal3 $west_split $middle_y1

# ---------------------------------------------------------------------------
# East: candidates
# ---------------------------------------------------------------------------

set cand_ports [concat [ports_like cand_valid*] [ports_like cand_last] [ports_like cand_data*]]
spread_pins $cand_ports east Metal3 $middle_y0 $middle_y1

# ---------------------------------------------------------------------------
# North: APB, clocks, resets and test, in one gap of the north band
# ---------------------------------------------------------------------------

set north_ports [concat \
  [ports_like apb_p*] \
  clk rst_n pclk presetn test_mode scan_en \
  [ports_like scan_in*] [ports_like scan_out*]]
set north_span [expr {[llength $north_ports] * $pin_pitch}]
set north_mid  [expr {($north_gap_x0 + $north_gap_x1) / 2.0}]
spread_pins $north_ports north Metal4 \
  [expr {$north_mid - $north_span / 2.0}] [expr {$north_mid + $north_span / 2.0}]

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: port [$bterm getName] has no pin"
  }
}
