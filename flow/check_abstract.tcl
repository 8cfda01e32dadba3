# ===========================================================================
# check_abstract.tcl : LEF abstract against the routed layout
# ===========================================================================

source [file join [file dirname [file normalize [info script]]] handoff_setup.tcl]

set top      pfl_linker
set abstract $handoff_dir/$top.lef
set raw      $handoff_dir/abstract_raw.lef

set layer_name   Metal5
set group_period 64
set group_size   16

set failures 0

proc fail {message} {
  global failures
  incr failures
  if {$failures <= 30} {
    puts "check_abstract: fault: $message"
  }
}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

read_physical_views
read_lef $abstract
read_def $::env(HANDOFF_DEF)

set db     [ord::get_db]
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set master [$db findMaster $top]
set die    [$block getDieArea]
set layer  [$tech findLayer $layer_name]

proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

proc box_text {box} {
  lassign $box x0 y0 x1 y1
  format "(%s %s) (%s %s)" [um $x0] [um $y0] [um $x1] [um $y1]
}

if {$master eq "NULL"} {
  puts "FAIL abstract: no macro $top in $abstract"
  exit 1
}

# ---------------------------------------------------------------------------
# Class and size
# ---------------------------------------------------------------------------

set die_x [$die xMin]
set die_y [$die yMin]
set die_width  [expr {[$die xMax] - $die_x}]
set die_height [expr {[$die yMax] - $die_y}]

if {[$master getType] ne "BLOCK"} {
  fail "class [$master getType], not BLOCK"
}
if {[$master getWidth] != $die_width || [$master getHeight] != $die_height} {
  fail "size [um [$master getWidth]] x [um [$master getHeight]] um,\
        die [um $die_width] x [um $die_height] um"
}
puts "check_abstract: size [um [$master getWidth]] x [um [$master getHeight]] um,\
      die [um $die_width] x [um $die_height] um"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Pin edges and layers of the integration notes, first match wins
set pin_sides {
  trk_*  west  Metal3
  clu_*  west  Metal3
  cand_* east  Metal3
  *      north Metal4
}

proc pin_boxes {shapes} {
  set boxes {}
  foreach box $shapes {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lsort $boxes
}

proc edge_of {x0 y0 x1 y1} {
  global die_width die_height
  set edges {}
  if {$x0 == 0} { lappend edges west }
  if {$x1 == $die_width} { lappend edges east }
  if {$y0 == 0} { lappend edges south }
  if {$y1 == $die_height} { lappend edges north }
  if {[llength $edges] == 0} {
    return none
  }
  join $edges +
}

# The supply pins are the grid's top straps, and the chip's layer above
# them stays free.
set supply_layer TopMetal1
set chip_layer   TopMetal2

set sides [dict create]
set supply_straps [dict create]
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name  [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "pin $name is missing"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    fail "pin $name is [$mterm getIoType], the layout's is [$bterm getIoType]"
  }

  set layout_shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layout_shapes [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] - $die_x}] [expr {[$box yMin] - $die_y}] \
        [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
    }
  }
  set layout_shapes [lsort $layout_shapes]
  set abstract_shapes {}
  foreach mpin [$mterm getMPins] {
    lappend abstract_shapes {*}[pin_boxes [$mpin getGeometry]]
  }
  set abstract_shapes [lsort $abstract_shapes]
  if {$layout_shapes ne $abstract_shapes} {
    fail "pin $name has shapes {$abstract_shapes}, the layout's are {$layout_shapes}"
  }

  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach shape $abstract_shapes {
      if {[lindex $shape 0] ne $supply_layer} {
        fail "supply pin $name has a shape on [lindex $shape 0], not on $supply_layer"
      }
    }
    dict incr supply_straps $name [llength $abstract_shapes]
    continue
  }
  incr signal_pins
  foreach {pattern side pin_layer} $pin_sides {
    if {[string match $pattern $name]} {
      break
    }
  }
  foreach shape $abstract_shapes {
    lassign $shape shape_layer x0 y0 x1 y1
    set edge [edge_of $x0 $y0 $x1 $y1]
    dict incr sides [list $edge $shape_layer]
    if {$edge ne $side || $shape_layer ne $pin_layer} {
      fail "pin $name on $shape_layer at the edge $edge, not on $pin_layer at the $side edge"
    }
  }
}

set abstract_pins 0
foreach mterm [$master getMTerms] {
  incr abstract_pins
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    fail "pin [$mterm getName] is not a port of the layout"
  }
}
puts "check_abstract: [llength [$block getBTerms]] ports in the layout, $abstract_pins pins\
      in the abstract, $signal_pins signal pins by edge and layer:"
dict for {side count} $sides {
  puts [format "  %-14s %-10s %5d" {*}$side $count]
}
foreach supply {VDD VSS} {
  if {![dict exists $supply_straps $supply]} {
    fail "no supply pin $supply"
  }
}
puts "check_abstract: supply pins on $supply_layer: [dict get $supply_straps VDD] VDD and\
      [dict get $supply_straps VSS] VSS straps"
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq $chip_layer} {
    fail "obstruction on $chip_layer at [box_text [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
  }
}

# The abstract names its generator on its first line.
set in [open $abstract]
gets $in first_line
close $in
if {![string match "# $top.lef : *generated by make handoff*" $first_line]} {
  fail "first line is not the project's own header: $first_line"
}

# ---------------------------------------------------------------------------
# Reserved Metal5 groups
# ---------------------------------------------------------------------------

# A reserved track is open when a minimum wire on it keeps the minimum
# spacing to every obstruction.
set obstructions {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $layer} {
    lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $obstructions] == 0} {
  fail "no $layer_name obstruction, so the block's own $layer_name shapes are open"
}

set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set grid [$block findTrackGrid $layer]
set tracks [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
set origin [expr {$horizontal ? $die_y : $die_x}]
set clear  [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

proc span {box} {
  global horizontal
  lassign $box x0 y0 x1 y1
  if {$horizontal} {
    return [list $y0 $y1]
  }
  return [list $x0 $x1]
}

set groups 0
set blocked_tracks 0
set openings {}
for {set first 0} {$first < [llength $tracks]} {incr first $group_period} {
  incr groups
  set last [expr {min($first + $group_size, [llength $tracks]) - 1}]
  lappend openings [list [expr {[lindex $tracks $first] - $origin - $clear}] \
                         [expr {[lindex $tracks $last] - $origin + $clear}]]
  for {set index $first} {$index <= $last} {incr index} {
    set track [expr {[lindex $tracks $index] - $origin}]
    foreach box $obstructions {
      lassign [span $box] low high
      if {$low < $track + $clear && $high > $track - $clear} {
        incr blocked_tracks
        fail "reserved track $index at [um $track] um is under the obstruction [box_text $box]"
        break
      }
    }
  }
}
puts "check_abstract: $groups reserved $layer_name groups, $blocked_tracks reserved tracks\
      blocked, [llength $obstructions] $layer_name obstructions"

# ---------------------------------------------------------------------------
# Own Metal5 shapes
# ---------------------------------------------------------------------------

proc subtract {box cut} {
  lassign $box x0 y0 x1 y1
  lassign $cut  u0 v0 u1 v1
  if {$u1 <= $x0 || $u0 >= $x1 || $v1 <= $y0 || $v0 >= $y1} {
    return [list $box]
  }
  set pieces {}
  if {$u0 > $x0} { lappend pieces [list $x0 $y0 $u0 $y1] }
  if {$u1 < $x1} { lappend pieces [list $u1 $y0 $x1 $y1] }
  set left  [expr {max($x0, $u0)}]
  set right [expr {min($x1, $u1)}]
  if {$v0 > $y0} { lappend pieces [list $left $y0 $right $v0] }
  if {$v1 < $y1} { lappend pieces [list $left $v1 $right $y1] }
  return $pieces
}

# Obstructions are binned along y, so that a box meets only its neighbours.
set bin_height 5000
set bins [dict create]
foreach box $obstructions {
  lassign $box x0 y0 x1 y1
  for {set bin [expr {$y0 / $bin_height}]} {$bin <= $y1 / $bin_height} {incr bin} {
    dict lappend bins $bin $box
  }
}

proc covered {box} {
  global bins bin_height
  lassign $box x0 y0 x1 y1
  set cuts {}
  for {set bin [expr {$y0 / $bin_height}]} {$bin <= $y1 / $bin_height} {incr bin} {
    if {[dict exists $bins $bin]} {
      lappend cuts {*}[dict get $bins $bin]
    }
  }
  set rest [list $box]
  foreach cut [lsort -unique $cuts] {
    set next {}
    foreach piece $rest {
      lappend next {*}[subtract $piece $cut]
    }
    set rest $next
    if {[llength $rest] == 0} {
      return 1
    }
  }
  return 0
}

# Every Metal5 shape of the block, as the router lists it without growth,
# must be obstructed.
set shapes 0
set listing [open $handoff_dir/metal5_shapes.txt]
while {[gets $listing line] >= 0} {
  incr shapes
  if {![covered $line]} {
    fail "$layer_name shape [box_text $line] of the block is not obstructed"
  }
}
close $listing
if {$shapes == 0} {
  fail "no $layer_name shape listed in $handoff_dir/metal5_shapes.txt"
}

# The grid's Metal5 straps must be obstructed.
set straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} {
        continue
      }
      incr straps
      set box [list [expr {[$sbox xMin] - $die_x}] [expr {[$sbox yMin] - $die_y}] \
                    [expr {[$sbox xMax] - $die_x}] [expr {[$sbox yMax] - $die_y}]]
      if {![covered $box]} {
        fail "$layer_name strap of [$net getName] at [box_text $box] is not obstructed"
      }
    }
  }
}

# Outside the openings, every Metal5 obstruction that the router wrote must
# still be there.
proc to_dbu {value} {
  global dbu
  expr {round($value * $dbu)}
}

proc cut_openings {box} {
  global openings horizontal
  set pieces [list $box]
  foreach opening $openings {
    lassign $opening low high
    if {$horizontal} {
      set cut [list -1 $low [expr {2**40}] $high]
    } else {
      set cut [list $low -1 $high [expr {2**40}]]
    }
    set next {}
    foreach piece $pieces {
      lappend next {*}[subtract $piece $cut]
    }
    set pieces $next
  }
  return $pieces
}

set raw_boxes 0
set in [open $raw]
set current ""
set in_obstructions 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
    continue
  }
  if {!$in_obstructions} {
    continue
  }
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> current]} {
    continue
  }
  if {[regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
    continue
  }
  if {$current eq $layer_name
      && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    incr raw_boxes
    set box [lmap value [list $x0 $y0 $x1 $y1] { to_dbu $value }]
    foreach piece [cut_openings $box] {
      if {![covered $piece]} {
        fail "$layer_name obstruction [box_text $piece] of the router's abstract is missing"
      }
    }
  }
}
close $in
puts "check_abstract: $shapes $layer_name shapes of the block, $straps straps and $raw_boxes\
      obstructions of the router's abstract checked for cover"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$failures > 0} {
  puts "FAIL abstract: $failures faults in $abstract"
  exit 1
}
puts "PASS abstract: $abstract matches the layout, with every reserved $layer_name track open"
