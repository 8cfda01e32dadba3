# ===========================================================================
# spares.tcl : spare-cell groups after the first global placement
# ===========================================================================

# Sourced by place.tcl before the scan chains are stitched, so that the
# spare flops join the chains and the scan enable tree.

source $flow_dir/spares_scheme.tcl

# ---------------------------------------------------------------------------
# Places
# ---------------------------------------------------------------------------

set spare_groups {}
set index 0
foreach point [spare_grid_points $block] {
  lappend spare_groups [list grid[incr index] $spare_grid_recipe {*}$point]
}

set macro_boxes [spare_macro_boxes $block]
foreach {label recipe count pattern} $spare_units {
  set points {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst isPlaced]
        && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  if {[llength $points] < $count} {
    error "spares: [llength $points] registers match $pattern, too few for $count groups"
  }
  set index 0
  foreach point [spare_unit_points $points $count $macro_boxes] {
    lappend spare_groups [list $label[incr index] $recipe {*}$point]
  }
}

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

set rows_by_index [dict create]
set core        [$block getCoreArea]
set row_box     [[lindex [$block getRows] 0] getBBox]
set row_height  [expr {[$row_box yMax] - [$row_box yMin]}]
set site_width  [[lindex [$block getRows] 0] getSpacing]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows_by_index [expr {([$box yMin] - [$core yMin]) / $row_height}] \
    [list [$box yMin] [$row getOrient]]
}

# Each group is set down as a block of rows about as tall as it is wide,
# widest cells first, one free site between cells. The cells stay FIRM
# through the incremental global placement, so that the logic flows round
# the groups, and are legalized with the rest afterwards.
set clock_net  [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set spare_flops {}
set spare_logic {}
set spare_area  0.0
foreach group $spare_groups {
  lassign $group name recipe x y
  set masters {}
  foreach {master count} [dict get $spare_recipes $recipe] {
    for {set number 1} {$number <= $count} {incr number} {
      lappend masters [list [$db findMaster $master] $number]
    }
  }
  set masters [lsort -decreasing -command {apply {{a b} {
    expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}
  }}} $masters]

  set length 0
  foreach entry $masters {
    incr length [expr {[[lindex $entry 0] getWidth] + $site_width}]
  }
  set rows  [expr {max(1, int(round(sqrt(double($length) / $row_height))))}]
  set width [expr {$length / $rows + [[lindex $masters 0 0] getWidth]}]

  set low  [odb::dbNet_create $block tie_spare_low_$name]
  set high [odb::dbNet_create $block tie_spare_high_$name]
  foreach {net master} [list $low sg13g2_tielo $high sg13g2_tiehi] {
    set tie [odb::dbInst_create $block [$db findMaster $master] [$net getName]]
    $tie setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $tie setPlacementStatus PLACED
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
  }

  set first_row [expr {int(round(($y * $dbu - [$core yMin]) / $row_height)) - $rows / 2}]
  set left      [expr {int($x * $dbu) - $width / 2}]
  set row       0
  set cursor    $left
  foreach entry $masters {
    lassign $entry master number
    if {$cursor + [$master getWidth] > $left + $width} {
      incr row
      set cursor $left
    }
    set row_index [expr {$first_row + $row}]
    if {![dict exists $rows_by_index $row_index]} {
      error "spares: group $name runs off the rows at row $row_index"
    }
    lassign [dict get $rows_by_index $row_index] row_y orient
    set site_x [expr {[$core xMin] + ($cursor - [$core xMin]) / $site_width * $site_width}]

    set inst [odb::dbInst_create $block $master [spare_name $name [$master getName] $number]]
    $inst setOrient $orient
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus FIRM
    incr cursor [expr {[$master getWidth] + $site_width}]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

    # inputs low, a flop's reset high, clock and scan enable as any register
    if {[regexp {^sg13g2_s?df} [$master getName]]} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SCE] connect $enable_net
      [$inst findITerm D] connect $low
      [$inst findITerm RESET_B] connect $high
      lappend spare_flops $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend spare_logic $inst
  }
}

puts [format "spares: %d groups, %d flops and %d logic cells, %.1f um2" [llength $spare_groups] \
        [llength $spare_flops] [llength $spare_logic] $spare_area]
