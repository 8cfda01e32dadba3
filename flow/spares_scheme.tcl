# ===========================================================================
# spares_scheme.tcl : spare-cell recipes, places and group rules
# ===========================================================================

# Read by the placement stage, which inserts the groups, and by the
# floorplan check, which counts them.

# ---------------------------------------------------------------------------
# Recipes
# ---------------------------------------------------------------------------

# Cells of one group, by master. Two counter groups and one readout group
# make one 16-bit saturating status counter with its read path.
set spare_recipes {
  general {
    sg13g2_sdfrbpq_1  1
    sg13g2_inv_1      2
    sg13g2_buf_2      1
    sg13g2_nand2_1    2
    sg13g2_nor2_1     2
    sg13g2_and2_1     1
    sg13g2_or2_1      1
    sg13g2_xor2_1     1
    sg13g2_xnor2_1    1
    sg13g2_nand3_1    1
    sg13g2_nor3_1     1
    sg13g2_nand4_1    1
    sg13g2_a21oi_1    1
    sg13g2_o21ai_1    1
    sg13g2_a22oi_1    1
    sg13g2_mux2_1     1
  }
  counter {
    sg13g2_sdfrbpq_1  8
    sg13g2_xor2_1     8
    sg13g2_and2_1     8
    sg13g2_nor2b_1    9
    sg13g2_nand4_1    2
    sg13g2_nor4_1     2
    sg13g2_and3_1     1
    sg13g2_inv_1      2
    sg13g2_or2_1      1
  }
  readout {
    sg13g2_a21o_1    16
    sg13g2_buf_2      2
  }
}

# ---------------------------------------------------------------------------
# Places
# ---------------------------------------------------------------------------

# Groups on a square grid over the standard-cell area, each point at least
# spare_clearance um from every macro, which keeps a whole group out of the
# 40 um halos, and spare_keepout_clearance um from every placement
# blockage. The second bound drops points in the gaps between the inner
# macros of a band, which are kept free of cells: on the release 3.0 die
# two such points put their groups 80 to 100 um away and one cell 43 um
# from its group's middle (run pl62a). The pitch gives about 1% of the
# other cells on the release 3.0 die, as 205 um did on the release 2.3
# die.
set spare_grid_recipe       general
set spare_grid_pitch        215.0
set spare_clearance         55.0
set spare_keepout_clearance 15.0

# Groups at units, label, recipe, count and the registers whose placement
# sets the places: the unit's registers are cut into count parts of equal
# size, and a group stands at a register in the middle of each part. The
# formatter's groups stand among its output registers at the east pins.
# Its event-cycle and cutoff registers follow their loads in the
# accumulator banks and the neutral pass after the first global placement,
# and a group set beside them ended 82 um from every formatter register.
set spare_units {
  counter    counter  4  u_regs.counter*
  readout    readout  2  u_apb_if.*
  regs       general  2  u_regs.*
  apb        general  2  u_apb_if.*
  formatter  general  4  u_formatter.cand_*
  sweep      general  4  u_sweep.*
}

# Spare area in percent of the other standard cells
set spare_share {0.9 1.2}

# Every cell of a group lies within spare_reach um of the group's middle,
# and a unit group's middle within spare_unit_reach um of one of the
# unit's registers.
set spare_reach      40.0
set spare_unit_reach 60.0

# ---------------------------------------------------------------------------
# Names
# ---------------------------------------------------------------------------

# Instances are named spare_<group>_<cell>_<index>, with the group as the
# label and a number from 1 (grid1, counter3) and the cell as the master
# without its library prefix and drive (sdfrbpq, nand2).
proc spare_kind {master} {
  regsub {_\d+$} [regsub {^sg13g2_} $master {}] {}
}

proc spare_name {group master index} {
  return "spare_${group}_[spare_kind $master]_$index"
}

# Group and kind of an instance name, or nothing if it is not a spare.
proc spare_parse {name} {
  if {[regexp {^spare_([a-z]+\d+)_([a-z0-9]+)_\d+$} $name -> group kind]} {
    return [list $group $kind]
  }
  return {}
}

# Recipe of a group name.
proc spare_recipe_of {group} {
  global spare_units spare_grid_recipe
  regexp {^([a-z]+)\d+$} $group -> label
  if {$label eq "grid"} {
    return $spare_grid_recipe
  }
  foreach {unit recipe count pattern} $spare_units {
    if {$unit eq $label} {
      return $recipe
    }
  }
  return ""
}

# Cells of a recipe by kind.
proc spare_kinds {recipe} {
  global spare_recipes
  set kinds [dict create]
  foreach {master count} [dict get $spare_recipes $recipe] {
    dict incr kinds [spare_kind $master] $count
  }
  return $kinds
}

# ---------------------------------------------------------------------------
# Places
# ---------------------------------------------------------------------------

# Macro boxes of a block in um.
proc spare_macro_boxes {block} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $dbu}
      }]
    }
  }
  return $boxes
}

proc spare_keepout_boxes {block} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {double($value) / $dbu}
    }]
  }
  return $boxes
}

proc spare_clear {x y boxes clearance} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
    if {hypot($dx, $dy) < $clearance} {
      return 0
    }
  }
  return 1
}

# Grid points {x y} in um, centred on the core, row by row from the south
# west, without those near a macro or the core's edge.
proc spare_grid_points {block} {
  global spare_grid_pitch spare_clearance spare_keepout_clearance spare_reach
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set x0    [expr {double([$core xMin]) / $dbu}]
  set y0    [expr {double([$core yMin]) / $dbu}]
  set x1    [expr {double([$core xMax]) / $dbu}]
  set y1    [expr {double([$core yMax]) / $dbu}]
  set boxes    [spare_macro_boxes $block]
  set keepouts [spare_keepout_boxes $block]
  set columns [expr {int(($x1 - $x0) / $spare_grid_pitch)}]
  set rows    [expr {int(($y1 - $y0) / $spare_grid_pitch)}]
  set left    [expr {$x0 + ($x1 - $x0 - ($columns - 1) * $spare_grid_pitch) / 2.0}]
  set bottom  [expr {$y0 + ($y1 - $y0 - ($rows - 1) * $spare_grid_pitch) / 2.0}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$left + $column * $spare_grid_pitch}]
      set y [expr {$bottom + $row * $spare_grid_pitch}]
      if {$x - $x0 < $spare_reach || $x1 - $x < $spare_reach
          || $y - $y0 < $spare_reach || $y1 - $y < $spare_reach} {
        continue
      }
      if {[spare_clear $x $y $boxes $spare_clearance]
          && [spare_clear $x $y $keepouts $spare_keepout_clearance]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Cuts points {x y} into count parts at the median of the wider side and
# returns, for each part, its point nearest to the part's middle, preferring
# points clear of the macros. A middle itself can fall between two clusters
# of the unit, or near a macro.
proc spare_unit_points {points count boxes} {
  global spare_clearance
  if {$count == 1} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set x [expr {$sum_x / [llength $points]}]
    set y [expr {$sum_y / [llength $points]}]
    set ranked [lsort -real -index 3 [lmap point $points {
      lassign $point point_x point_y
      list $point_x $point_y [spare_clear $point_x $point_y $boxes $spare_clearance] \
           [expr {hypot($point_x - $x, $point_y - $y)}]
    }]]
    set clear [lsearch -inline -index 2 $ranked 1]
    set best  [expr {$clear ne "" ? $clear : [lindex $ranked 0]}]
    return [list [lrange $best 0 1]]
  }
  set xs     [lmap point $points {lindex $point 0}]
  set ys     [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set first  [expr {$count / 2}]
  set cut    [expr {[llength $sorted] * $first / $count}]
  concat [spare_unit_points [lrange $sorted 0 [expr {$cut - 1}]] $first $boxes] \
         [spare_unit_points [lrange $sorted $cut end] [expr {$count - $first}] $boxes]
}
