# ===========================================================================
# abstract.tcl : LEF abstract and netlist of the routed block
# ===========================================================================

source [file join [file dirname [file normalize [info script]]] handoff_setup.tcl]

set top       pfl_linker
set abstract  $handoff_dir/$top.lef
set raw       $handoff_dir/abstract_raw.lef
set exact     $handoff_dir/abstract_exact.lef

load_handoff slow

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    dict set fillers $master 1
  }
}
write_verilog -remove_cells [dict keys $fillers] $handoff_dir/$top.v

# The SRAMs' supply pins (VDD!, VDDARRAY!, VSS!) join VDD and VSS only in
# the layout, so the chip's LVS netlist needs this copy with supply pins.
write_verilog -include_pwr_gnd -remove_cells [dict keys $fillers] $handoff_dir/${top}_power.v

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

write_abstract_lef $raw

# ---------------------------------------------------------------------------
# Reserved Metal5 groups
# ---------------------------------------------------------------------------

# Groups of 16 tracks every 64, numbered from the die's first Metal5 track.
# Each opening reaches one minimum spacing past the outer tracks' wires, so
# that the chip can route a minimum wire on every reserved track.
set layer_name   Metal5
set group_period 64
set group_size   16

set layer      [$tech findLayer $layer_name]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set grid       [$block findTrackGrid $layer]
if {$grid eq "NULL"} {
  error "abstract: no $layer_name tracks in the design"
}
set tracks [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
set clear  [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

# The abstract counts from the die's lower left corner.
set die [$block getDieArea]
if {$horizontal} {
  lassign [list [$die yMin] [$die yMax]] die_low die_high
} else {
  lassign [list [$die xMin] [$die xMax]] die_low die_high
}

set openings {}
for {set first 0} {$first < [llength $tracks]} {incr first $group_period} {
  set last [expr {min($first + $group_size, [llength $tracks]) - 1}]
  set low  [expr {max([lindex $tracks $first] - $clear, $die_low) - $die_low}]
  set high [expr {min([lindex $tracks $last] + $clear, $die_high) - $die_low}]
  lappend openings [list $low $high]
}
puts [format "abstract: %d %s tracks, pitch %.3f um, first at %.3f um, %d openings" \
        [llength $tracks] $layer_name \
        [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}] \
        [expr {double([lindex $tracks 0]) / $dbu}] [llength $openings]]

# ---------------------------------------------------------------------------
# LEF rectangles
# ---------------------------------------------------------------------------

proc to_dbu {value} {
  global dbu
  expr {round($value * $dbu)}
}

proc to_micron {value} {
  global dbu
  set text [format %.4f [expr {double($value) / $dbu}]]
  regsub {\.?0+$} $text {}
}

proc rect_line {box} {
  lassign $box x0 y0 x1 y1
  format "     RECT  %s %s %s %s ;" [to_micron $x0] [to_micron $y0] [to_micron $x1] [to_micron $y1]
}

proc parse_rect {line} {
  if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x0 y0 x1 y1]} {
    error "abstract: unexpected obstruction shape: $line"
  }
  lmap value [list $x0 $y0 $x1 $y1] { to_dbu $value }
}

# The span of a box across the reserved tracks, and the box rebuilt with
# another span.
proc cross_span {box} {
  global horizontal
  lassign $box x0 y0 x1 y1
  if {$horizontal} {
    return [list $y0 $y1]
  }
  return [list $x0 $x1]
}

proc with_span {box low high} {
  global horizontal
  lassign $box x0 y0 x1 y1
  if {$horizontal} {
    return [list $x0 $low $x1 $high]
  }
  return [list $low $y0 $high $y1]
}

proc in_opening {box} {
  global openings
  lassign [cross_span $box] low high
  foreach opening $openings {
    lassign $opening open_low open_high
    if {$low < $open_high && $high > $open_low} {
      return 1
    }
  }
  return 0
}

proc cut_openings {box} {
  global openings
  lassign [cross_span $box] low high
  set pieces {}
  foreach opening $openings {
    lassign $opening open_low open_high
    if {$open_high <= $low || $open_low >= $high} {
      continue
    }
    if {$open_low > $low} {
      lappend pieces [with_span $box $low $open_low]
    }
    set low [expr {max($low, $open_high)}]
  }
  if {$low < $high} {
    lappend pieces [with_span $box $low $high]
  }
  return $pieces
}

# Obstructions of a LEF by layer, with the lines before and after them.
# With a layer named, only that layer's shapes are taken.
proc read_abstract {file {only ""}} {
  set in [open $file]
  set head {}
  set tail {}
  set layers [dict create]
  set part head
  while {[gets $in line] >= 0} {
    if {$part eq "head" && [regexp {^\s*OBS\s*$} $line]} {
      set part obs
      continue
    }
    if {$part eq "head" && [regexp "^END $::top\\s*\$" $line]} {
      set part tail
    }
    switch $part {
      head {
        lappend head $line
      }
      tail {
        lappend tail $line
      }
      obs {
        if {[string first RECT $line] >= 0} {
          if {$only eq "" || $only eq $current} {
            dict lappend layers $current [parse_rect $line]
          }
        } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
          set current $name
          dict lappend layers $current
        } elseif {[regexp {^\s*END\s*$} $line]} {
          set part tail
        } else {
          error "abstract: unexpected obstruction line: $line"
        }
      }
    }
  }
  close $in
  list $head $layers $tail
}

# ---------------------------------------------------------------------------
# The block's own Metal5 shapes
# ---------------------------------------------------------------------------

# The layout's Metal5 routing blockages over the groups keep the router
# off them and are no metal, so they go before the exact shapes are taken.
set blockages 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer && [$obstruction getInstance] eq "NULL"} {
    odb::dbObstruction_destroy $obstruction
    incr blockages
  }
}
write_abstract_lef -bloat_factor 0 $exact
lassign [read_abstract $exact $layer_name] head exact_layers tail
file delete $exact

# The exact shapes are also listed for the check of the abstract.
set kept {}
set listing [open $handoff_dir/metal5_shapes.txt w]
if {[dict exists $exact_layers $layer_name]} {
  foreach box [dict get $exact_layers $layer_name] {
    puts $listing $box
    if {[in_opening $box]} {
      lappend kept $box
    }
  }
}
close $listing

# ---------------------------------------------------------------------------
# Open abstract
# ---------------------------------------------------------------------------

lassign [read_abstract $raw] head layers tail
set before 0
set shapes {}
if {[dict exists $layers $layer_name]} {
  set before [llength [dict get $layers $layer_name]]
  foreach box [dict get $layers $layer_name] {
    lappend shapes {*}[cut_openings $box]
  }
}
dict set layers $layer_name [concat $shapes $kept]

set out [open $abstract w]
puts $out "# $top.lef : abstract of $top with the reserved $layer_name groups open,\
  generated by make handoff (flow/abstract.tcl)"
puts $out [join [lsearch -all -inline -not -glob $head *generated-by*] \n]
puts $out "  OBS"
dict for {name boxes} $layers {
  if {[llength $boxes] == 0} {
    continue
  }
  puts $out "    LAYER $name ;"
  foreach box $boxes {
    puts $out [rect_line $box]
  }
}
puts $out "  END"
puts $out [join $tail \n]
close $out

puts [format "abstract: %d %s blockages left out, %d obstructions cut to %d, %d own shapes in openings kept" \
        $blockages $layer_name $before [llength $shapes] [llength $kept]]
puts "abstract: wrote $abstract"
