# ===========================================================================
# check_floorplan.tcl : placed design against the floorplan and scan rules
# ===========================================================================

set layout_dir $::env(LAYOUT_DIR)
set def_file    [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$layout_dir/4_place.def"}]
set chains_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$layout_dir/scan_chains_placed.txt"}]

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
                RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $def_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
set checks   0
proc result {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

set aspect_range      {1.49 1.51}
set utilization_range {50.0 72.0}
set halo              40.0
set channel_range     {170.0 190.0}
set column_gap_min    79.0
set macro_counts {
  RM_IHPSG13_1P_256x64_c2_bm_bist 4
  RM_IHPSG13_1P_64x64_c2_bm_bist  8
  RM_IHPSG13_2P_256x32_c2_bm_bist 2
}
set chain_count       8
set scan_enable_fanout 8
set signal_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers     {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set supply_pin_layer  TopMetal1
set pin_edges {
  trk_*       west
  clu_*       west
  cand_*      east
  apb_*       north
  scan_*      north
  test_mode   north
  clk         north
  pclk        north
  rst_n       north
  presetn     north
}
set scan_masters  {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set plain_flops   {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_dfrbp_2}
set lockup_master sg13g2_dllrq_1

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------

set die_w [um [$die dx]]
set die_h [um [$die dy]]
set aspect [expr {$die_w / $die_h}]
result outline [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
  [format "die %.2f x %.2f um, aspect %.4f" $die_w $die_h $aspect]

set cells {}
set macros {}
set cell_area 0.0
set macro_area 0.0
set unplaced 0
set outside 0
set core_box [box_of $core]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    incr outside
  }
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization >= [lindex $utilization_range 0] \
                          && $utilization <= [lindex $utilization_range 1]}] \
  [format "%.1f %% of a %.0f um2 core (cells %.0f um2, macros %.0f um2)" \
     $utilization $core_area $cell_area $macro_area]
result placement [expr {$unplaced == 0 && $outside == 0}] \
  "[llength $cells] cells and [llength $macros] macros, $unplaced unplaced, $outside outside the core"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set counts [dict create]
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
result macro_count [expr {[lsort -stride 2 $counts] eq [lsort -stride 2 $macro_counts]}] "$counts"

set off_grid {}
set clashes {}
set grid [expr {int(round(0.005 * $dbu))}]
foreach inst $macros {
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend off_grid [$inst getName]
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [box_of [$inst getBBox]] [box_of [$other getBBox]]]} {
      lappend clashes [$inst getName]
    }
  }
}
result macro_legal [expr {[llength $off_grid] == 0 && [llength $clashes] == 0}] \
  "[llength $off_grid] off the 0.005 um grid, [llength $clashes] overlapping"

# Side of a macro that holds its signal pins, in die coordinates.
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set above 0
  set below 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getBBox] yMin] > $middle} {
      incr above
    } else {
      incr below
    }
  }
  return [expr {$above > $below ? "top" : "bottom"}]
}

# Every macro faces the one above or below it in its column across a channel.
set facing_faults {}
set channels {}
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set side [pin_side $inst]
  set partner ""
  set distance 1e12
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_of [$other getBBox]] ox0 oy0 ox1 oy1
    if {$ox1 <= $x0 || $ox0 >= $x1} {
      continue
    }
    if {$side eq "top" && $oy0 >= $y1 && $oy0 - $y1 < $distance} {
      set partner $other
      set distance [expr {$oy0 - $y1}]
    }
    if {$side eq "bottom" && $oy1 <= $y0 && $y0 - $oy1 < $distance} {
      set partner $other
      set distance [expr {$y0 - $oy1}]
    }
  }
  set gap [um $distance]
  if {$partner eq "" || $gap < [lindex $channel_range 0] || $gap > [lindex $channel_range 1]} {
    lappend facing_faults "[$inst getName] ([$inst getOrient], pins $side)"
    continue
  }
  if {[pin_side $partner] eq $side} {
    lappend facing_faults "[$inst getName] and [$partner getName] face the same way"
    continue
  }
  lappend channels [format %.1f $gap]
}
result macro_pins [expr {[llength $facing_faults] == 0}] \
  "[expr {[llength $macros] - [llength $facing_faults]}] macros face a partner across\
   channels of [lsort -unique -real $channels] um; faults: [join $facing_faults {, }]"

# bands: six cluster macros in the north half, the rest of the SRAMs in the
# south half, the island east of the middle
set core_mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
set north {}
set south {}
set island {}
foreach inst $macros {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend island $inst
  } elseif {[$box yMin] > $core_mid_y} {
    lappend north $inst
  } else {
    lappend south $inst
  }
}
set north_ok [expr {[llength $north] == 6}]
foreach inst $north {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    set north_ok 0
  }
}
set island_ok [expr {[llength $island] == 2}]
foreach inst $island {
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2 <= $core_mid_x || [$box yMax] < [$core yMin] + ([$core dy] / 4)
      || [$box yMin] > [$core yMax] - ([$core dy] / 4)} {
    set island_ok 0
  }
}
result macro_bands [expr {$north_ok && [llength $south] == 6 && $island_ok}] \
  "[llength $north] in the north band, [llength $south] in the south band,\
   [llength $island] in the island east of the middle"

# columns of one row keep their gap
set narrow {}
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  foreach other $macros {
    lassign [box_of [$other getBBox]] ox0 oy0 ox1 oy1
    if {$other eq $inst || $oy1 <= $y0 || $oy0 >= $y1 || $ox0 < $x1} {
      continue
    }
    if {[um [expr {$ox0 - $x1}]] < $column_gap_min} {
      lappend narrow "[$inst getName]/[$other getName]"
    }
  }
}
result column_gaps [expr {[llength $narrow] == 0}] "[llength $narrow] gaps under $column_gap_min um"

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

set halo_dbu [expr {int(round($halo * $dbu)) - 1}]
set in_halo 0
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $halo_dbu}] [expr {$y0 - $halo_dbu}] \
                    [expr {$x1 + $halo_dbu}] [expr {$y1 + $halo_dbu}]]
  foreach cell $cells {
    if {[overlaps $keepout [box_of [$cell getBBox]]]} {
      incr in_halo
    }
  }
}
result halos [expr {$in_halo == 0}] "$in_halo cells within $halo um of a macro"

# reserved Metal5 groups: 16 tracks every 64 from the die's first track
set metal5 [$tech findLayer Metal5]
set ys     [[$block findTrackGrid $metal5] getGridY]
set pitch  [expr {[lindex $ys 1] - [lindex $ys 0]}]
set groups {}
for {set first 0} {$first < [llength $ys]} {incr first 64} {
  set last [expr {min($first + 16, [llength $ys]) - 1}]
  lappend groups [list [expr {[lindex $ys $first] - $pitch / 2}] [expr {[lindex $ys $last] + $pitch / 2}]]
}

set blockages {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal5} {
    lappend blockages [box_of $box]
  }
}
set open_groups 0
foreach group $groups {
  lassign $group y0 y1
  set covered 0
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    if {$bx0 <= [$die xMin] && $bx1 >= [$die xMax] && $by0 <= max($y0, [$die yMin])
        && $by1 >= min($y1, [$die yMax])} {
      set covered 1
    }
  }
  if {!$covered} {
    incr open_groups
  }
}
result reserved_blockages [expr {$open_groups == 0 && [llength $groups] > 0}] \
  "[llength $groups] Metal5 groups, first track [format %.3f [um [lindex $ys 0]]] um,\
   pitch [format %.3f [um $pitch]] um, $open_groups without a routing blockage"

# Metal5 shapes of supply wires and vias keep a wide-metal spacing off the
# groups, and signal wires stay out of them.
set spacing [expr {int(round(0.24 * $dbu))}]
proc on_reserved {y0 y1 {margin -1}} {
  global groups spacing
  if {$margin < 0} {
    set margin $spacing
  }
  foreach group $groups {
    lassign $group g0 g1
    if {$y0 < $g1 + $margin && $y1 > $g0 - $margin} {
      return 1
    }
  }
  return 0
}
set supply_on_reserved 0
set supply_layer_faults {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {"Metal5" in $layers && [on_reserved [$sbox yMin] [$sbox yMax]]} {
          incr supply_on_reserved
        }
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
        if {[$sbox getTechLayer] eq $metal5 && [on_reserved [$sbox yMin] [$sbox yMax]]} {
          incr supply_on_reserved
        }
      }
      foreach layer $layers {
        if {[$tech findLayer $layer] ne "NULL" && [[$tech findLayer $layer] getType] eq "ROUTING"
            && $layer ni $supply_layers} {
          lappend supply_layer_faults "[$net getName] on $layer"
        }
      }
    }
  }
}
result reserved_supply [expr {$supply_on_reserved == 0}] \
  "$supply_on_reserved supply shapes on Metal5 within [format %.2f [um $spacing]] um of a reserved group"

# Signal wires are read from the DEF text: each ROUTED or NEW statement
# names its layer, then points whose y gives the track of a Metal5 run.
set signal_layers_used {}
set signal_on_reserved 0
set segments 0
set in_nets 0
set def [open $def_file]
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  }
  if {!$in_nets || ![regexp {(ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(.*)$} $line -> kind layer rest]} {
    continue
  }
  incr segments
  dict set signal_layers_used $layer 1
  if {$layer eq "Metal5"} {
    foreach {-> y} [regexp -all -inline {\(\s*\S+\s+(-?\d+)} $rest] {
      if {[on_reserved $y $y 0]} {
        incr signal_on_reserved
        break
      }
    }
  }
}
close $def
result reserved_signal [expr {$signal_on_reserved == 0}] \
  "$segments signal wire statements, $signal_on_reserved on a reserved Metal5 group"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set signal_layer_faults {}
foreach layer [dict keys $signal_layers_used] {
  if {$layer ni $signal_layers} {
    lappend signal_layer_faults $layer
  }
}
result signal_layers [expr {[llength $signal_layer_faults] == 0}] \
  "signal wires on [lsort [dict keys $signal_layers_used]]; outside Metal1 to Metal5: $signal_layer_faults"

result supply_layers [expr {[llength $supply_layer_faults] == 0}] \
  "supply wires on [join $supply_layers {, }] only; faults: [lrange [lsort -unique $supply_layer_faults] 0 5]"

set pin_layer_faults {}
set supply_pin_faults {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne $supply_pin_layer} {
        lappend supply_pin_faults "[$bterm getName] on $layer"
      }
      if {!$supply && $layer ni $signal_layers} {
        lappend pin_layer_faults "[$bterm getName] on $layer"
      }
    }
  }
}
result pin_layers [expr {[llength $pin_layer_faults] == 0 && [llength $supply_pin_faults] == 0}] \
  "signal pins on Metal1 to Metal5, supply pins on $supply_pin_layer;\
   faults: [lrange [concat $pin_layer_faults $supply_pin_faults] 0 5]"

# ---------------------------------------------------------------------------
# Pin edges
# ---------------------------------------------------------------------------

proc edge_of {bterm} {
  global die
  set edges {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
  }
  return [lsort -unique $edges]
}

set edge_faults {}
set edge_counts [dict create]
set gap_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  set edges [edge_of $bterm]
  dict incr edge_counts $edges
  if {$wanted eq "" || $edges ne $wanted} {
    lappend edge_faults "$name on '$edges'"
  }
  if {[string match apb_* $name] || [string match scan_* $name]} {
    lappend gap_pins [[lindex [$bterm getBPins] 0] getBBox]
  }
}
result pin_edges [expr {[llength $edge_faults] == 0}] \
  "pins by edge $edge_counts; faults: [lrange $edge_faults 0 5]"

# APB and scan pins lie in one gap of the north band: no macro of the band
# stands between the first and the last of them.
set gap_x0 [$die xMax]
set gap_x1 [$die xMin]
foreach box $gap_pins {
  set gap_x0 [expr {min($gap_x0, [$box xMin])}]
  set gap_x1 [expr {max($gap_x1, [$box xMax])}]
}
set in_band {}
foreach inst $north {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  if {$x0 < $gap_x1 && $x1 > $gap_x0} {
    lappend in_band [$inst getName]
  }
}
result north_gap [expr {[llength $gap_pins] > 0 && [llength $in_band] == 0}] \
  [format "%d APB and scan pins from x %.1f to %.1f um; north macros over them: %s" \
     [llength $gap_pins] [um $gap_x0] [um $gap_x1] $in_band]

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

proc buffer_output {inst} {
  set out [$inst findITerm X]
  if {$out eq "NULL"} {
    set out [$inst findITerm Y]
  }
  return $out
}

# Chain cells and scan outputs reached from a net through buffers.
proc chain_sinks {net} {
  global scan_masters lockup_master
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$master in $scan_masters && $pin eq "SCD"} {
        lappend sinks [list flop $inst]
      } elseif {$master eq $lockup_master && $pin eq "D"} {
        lappend sinks [list latch $inst]
      } elseif {[is_buffer $inst]} {
        lappend queue [[buffer_output $inst] getNet]
      }
    }
  }
  return $sinks
}

# Driver of a net behind buffers and inverters.
proc source_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [lindex [$net getBTerms] 0]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Clock port behind a clock pin, through buffers and clock gates.
set roots [dict create]
proc clock_root {net} {
  global roots
  set start $net
  set root ""
  while {$net ne "NULL"} {
    if {[dict exists $roots [$net getName]]} {
      set root [dict get $roots [$net getName]]
      break
    }
    if {[llength [$net getBTerms]] > 0} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  dict set roots [$start getName] $root
  return $root
}

# A synchronizer's first stage: named stage1 in its module, takes its data
# from a register of the other clock, or is a reset synchronizer's first
# flop (constant data, reset straight from a port).
proc first_stage {inst} {
  if {[regexp {(^|\.)stage1[^.]*$} [$inst getName]]} {
    return 1
  }
  set own [clock_root [[$inst findITerm CLK] getNet]]
  set data [source_of [[$inst findITerm D] getNet]]
  if {[lindex $data 0] eq "inst"} {
    set driver [lindex $data 1]
    set clock  [$driver findITerm CLK]
    if {$clock ne "NULL" && [clock_root [$clock getNet]] ne $own} {
      return 1
    }
    set reset [source_of [[$inst findITerm RESET_B] getNet]]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [lindex $reset 0] eq "port"} {
      return 1
    }
  }
  return 0
}

set traced [dict create]
set seen   [dict create]
set chain_faults {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    lappend chain_faults "no port scan_in\[$index\]"
    continue
  }
  set net      [$bterm getNet]
  set elements {}
  set done     0
  while {!$done} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      lappend chain_faults "chain $index: [llength $sinks] successors after [llength $elements] cells"
      break
    }
    lassign [lindex $sinks 0] kind object
    switch $kind {
      port {
        if {[$object getName] ne "scan_out\[$index\]"} {
          lappend chain_faults "chain $index ends on [$object getName]"
        }
        set done 1
      }
      flop - latch {
        if {[dict exists $seen [$object getName]]} {
          lappend chain_faults "chain $index: [$object getName] seen twice"
          break
        }
        dict set seen [$object getName] $index
        lappend elements [list $kind $object]
        set net [[$object findITerm Q] getNet]
      }
    }
  }
  dict set traced $index $elements
}

# every scan flop in exactly one chain, no plain flop left
set scan_flops 0
set plain 0
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {$master in $scan_masters} {
    incr scan_flops
    if {![dict exists $seen [$cell getName]]} {
      lappend chain_faults "[$cell getName] on no chain"
    }
  } elseif {$master in $plain_flops} {
    incr plain
  }
}

# clocks change only behind a lockup latch, and no chain starts or ends
# on a synchronizer's first stage
set lengths {}
set latches 0
dict for {index elements} $traced {
  set flops_only [lsearch -all -inline -index 0 $elements flop]
  lappend lengths [llength $flops_only]
  foreach end {0 end} {
    set element [lindex $flops_only $end]
    if {$element ne "" && [first_stage [lindex $element 1]]} {
      lappend chain_faults "chain $index $end: synchronizer first stage [[lindex $element 1] getName]"
    }
  }
  set clock ""
  set latch_clock ""
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "latch"} {
      incr latches
      set latch_clock [clock_root [[$inst findITerm GATE_N] getNet]]
      continue
    }
    set own [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock ne "" && $own ne $clock && $latch_clock ne $clock} {
      lappend chain_faults "chain $index: $clock to $own at [$inst getName] without a lockup latch"
    }
    set clock $own
    set latch_clock ""
  }
}

# the written order equals the traced one
set written [dict create]
if {[file exists $chains_file]} {
  set file [open $chains_file]
  while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[string match "#*" $line] || [llength $fields] < 3} {
      continue
    }
    dict lappend written [lindex $fields 0] [lindex $fields 2]
  }
  close $file
  dict for {index elements} $traced {
    set names [lmap element $elements {[lindex $element 1] getName}]
    if {![dict exists $written $index] || [dict get $written $index] ne $names} {
      lappend chain_faults "chain $index differs from [file tail $chains_file]"
    }
  }
} else {
  lappend chain_faults "no [file tail $chains_file]"
}

result scan_chains [expr {[llength $chain_faults] == 0 && $plain == 0 && $scan_flops > 0}] \
  "[dict size $traced] chains of $lengths flops, $latches lockup latches, $scan_flops scan flops,\
   $plain plain flops; faults: [lrange $chain_faults 0 5]"

# scan enable reaches every scan flop over a buffer tree
set reached 0
set widest 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue] > 0} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCE" && [[$inst getMaster] getName] in $scan_masters} {
      incr reached
    } elseif {[is_buffer $inst]} {
      lappend queue [[buffer_output $inst] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
result scan_enable [expr {$reached == $scan_flops && $widest <= $scan_enable_fanout}] \
  "$reached of $scan_flops scan enables reached, largest fanout $widest (limit $scan_enable_fanout)"

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow spares_scheme.tcl]

proc middle_um {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $insts]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $insts]}]
  }
  list [um $x] [um $y]
}

proc driver_master {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return ""
  }
  [[[$net getFirstOutput] getInst] getMaster] getName
}

set spare_cells  [dict create]
set kind_counts  [dict create]
set spare_area   0.0
set group_faults {}
foreach cell $cells {
  set name [$cell getName]
  if {![string match spare_* $name]} {
    continue
  }
  set parsed [spare_parse $name]
  if {$parsed eq ""} {
    lappend group_faults "$name is not named spare_<group>_<cell>_<index>"
    continue
  }
  lassign $parsed group kind
  set actual [spare_kind [[$cell getMaster] getName]]
  if {$actual ne $kind} {
    lappend group_faults "$name is a $actual"
  }
  dict lappend spare_cells $group $cell
  dict incr kind_counts "$group $actual"
  set spare_area [expr {$spare_area + [um [[$cell getMaster] getWidth]] * [um [[$cell getMaster] getHeight]]}]
}

# groups by place and recipe
set grid_points [spare_grid_points $block]
set wanted [dict create grid [llength $grid_points]]
foreach {label recipe count pattern} $spare_units {
  dict set wanted $label $count
}
set found [dict create]
dict for {group members} $spare_cells {
  regexp {^([a-z]+)(\d+)$} $group -> label number
  set recipe [spare_recipe_of $group]
  if {$recipe eq ""} {
    lappend group_faults "group $group of no place in the scheme"
    continue
  }
  if {$number < 1 || $number > [dict get $wanted $label]} {
    lappend group_faults "group $group beyond the [dict get $wanted $label] groups of $label"
  }
  dict incr found $label
  dict for {kind count} [spare_kinds $recipe] {
    set have [expr {[dict exists $kind_counts "$group $kind"] ? [dict get $kind_counts "$group $kind"] : 0}]
    if {$have != $count} {
      lappend group_faults "$group has $have $kind, $recipe wants $count"
    }
  }
  foreach key [dict keys $kind_counts "$group *"] {
    if {![dict exists [spare_kinds $recipe] [lindex $key 1]]} {
      lappend group_faults "$group has [dict get $kind_counts $key] [lindex $key 1], not in $recipe"
    }
  }
}
dict for {label count} $wanted {
  set have [expr {[dict exists $found $label] ? [dict get $found $label] : 0}]
  if {$have != $count} {
    lappend group_faults "$have $label groups, the scheme gives $count"
  }
}
set totals [dict create]
dict for {key count} $kind_counts {
  dict incr totals [lindex $key 1] $count
}
set standard_area 0.0
foreach cell $cells {
  set master [$cell getMaster]
  if {![$master isFiller] && ![string match sg13g2_fill_* [$master getName]]} {
    set standard_area [expr {$standard_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set share [expr {100.0 * $spare_area / max($standard_area - $spare_area, 1.0)}]
if {$share < [lindex $spare_share 0] || $share > [lindex $spare_share 1]} {
  lappend group_faults [format "%.2f %% of the other standard cells, outside %s" $share $spare_share]
}
result spare_groups [expr {[llength $group_faults] == 0 && [dict size $spare_cells] > 0}] \
  [format "%d groups (%s), %d cells, %.1f um2, %.2f %% of the other standard cells; by kind %s;\
   faults: %s" [dict size $spare_cells] $found [tcl::mathop::+ 0 {*}[dict values $totals]] \
   $spare_area $share $totals [lrange $group_faults 0 5]]

# Group cells stay together, grid groups at their points, unit groups
# beside the unit's registers.
set unit_registers [dict create]
foreach {label recipe count pattern} $spare_units {
  dict set unit_registers $label {}
}
foreach cell $cells {
  if {![regexp {^sg13g2_s?df} [[$cell getMaster] getName]]} {
    continue
  }
  foreach {label recipe count pattern} $spare_units {
    if {[string match $pattern [$cell getName]]} {
      dict lappend unit_registers $label [middle_um [list $cell]]
    }
  }
}
set place_faults {}
set widest 0.0
dict for {group members} $spare_cells {
  lassign [middle_um $members] x y
  foreach cell $members {
    lassign [middle_um [list $cell]] cell_x cell_y
    set apart [expr {hypot($cell_x - $x, $cell_y - $y)}]
    set widest [expr {max($widest, $apart)}]
    if {$apart > $spare_reach} {
      lappend place_faults [format "%s %.1f um from its group's middle" [$cell getName] $apart]
    }
  }
  regexp {^([a-z]+)(\d+)$} $group -> label number
  if {$label eq "grid"} {
    if {$number >= 1 && $number <= [llength $grid_points]} {
      lassign [lindex $grid_points [expr {$number - 1}]] grid_x grid_y
      if {hypot($grid_x - $x, $grid_y - $y) > $spare_reach} {
        lappend place_faults [format "%s at (%.1f %.1f), its point is (%.1f %.1f)" \
                                $group $x $y $grid_x $grid_y]
      }
    }
  } elseif {[dict exists $unit_registers $label]} {
    set nearest Inf
    foreach point [dict get $unit_registers $label] {
      set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
    }
    if {$nearest > $spare_unit_reach} {
      lappend place_faults [format "%s %.1f um from the nearest register of its unit" $group $nearest]
    }
  }
}
result spare_places [expr {[llength $place_faults] == 0 && [dict size $spare_cells] > 0}] \
  [format "cells at most %.1f um from their group's middle (limit %.1f); faults: %s" \
     $widest $spare_reach [lrange $place_faults 0 5]]

# Inputs on ties, outputs open, flops clocked from clk and reset high
set pin_faults {}
dict for {group members} $spare_cells {
  foreach cell $members {
    set master [[$cell getMaster] getName]
    set flop   [expr {$master in $scan_masters}]
    foreach iterm [$cell getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {!$flop && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend pin_faults "[$cell getName]/$pin drives a load"
        }
        continue
      }
      set wanted_driver sg13g2_tielo
      if {$flop} {
        switch $pin {
          CLK {
            if {[clock_root [$iterm getNet]] ne "clk"} {
              lappend pin_faults "[$cell getName]/CLK not on clk"
            }
            continue
          }
          SCD - SCE {
            continue
          }
          RESET_B {
            set wanted_driver sg13g2_tiehi
          }
        }
      }
      if {[driver_master $iterm] ne $wanted_driver} {
        lappend pin_faults "[$cell getName]/$pin driven by '[driver_master $iterm]'"
      }
    }
  }
}
set chain_end_spares {}
dict for {index elements} $traced {
  set flops_only [lsearch -all -inline -index 0 $elements flop]
  foreach end {0 end} {
    set element [lindex $flops_only $end]
    if {$element ne "" && [string match spare_* [[lindex $element 1] getName]]} {
      lappend chain_end_spares "chain $index $end"
    }
  }
}
result spare_pins [expr {[llength $pin_faults] == 0 && [llength $chain_end_spares] == 0}] \
  "faults: [lrange $pin_faults 0 5]; chain ends on a spare flop: $chain_end_spares"

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  result grid_$net $ok [expr {$ok ? "all shapes and pins connected" : $message}]
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

puts "check_floorplan: $checks checks, $failures failed ([file tail $def_file])"
if {$failures > 0} {
  exit 1
}
