# ===========================================================================
# collars.tcl : memory test registers and SRAM input registers placed
# ===========================================================================

# Sourced by place.tcl before the first global placement. The collar's
# compare reads the read captures, and its fail bit goes to the controller
# in the middle. Left to the timing-driven placement, the compare drew the
# captures toward the core: in the first layout of release 2.0 only 96 of
# 536 captures were still reached without a buffer, and a cluster-store
# capture missed setup by 0.63 ns at global route. The compare registers
# (expected word, mismatch and fail) are therefore set in a row of the
# channel on their macro's pin side, two rows beyond the read captures,
# and held there through both global placements. The command registers
# stay free: they drive the multiplexers at the input registers, which
# stand on the core side of an inner-row macro, and held in the channel
# they put 1.3 to 2.3 ns of select and pattern wire ahead of those
# registers (run pl21).

set collar_pattern {\.u_sram\.(check_|mismatch|test_fail)}
set collar_row     [expr {42.0 + 2 * 3.78}]
set collar_cells   {}

set collars_of [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $collar_pattern $name] && [regexp {^(.*\.u_sram\.)} $name -> wrapper]} {
    dict lappend collars_of $wrapper $inst
  }
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  regexp {^(.*\.u_sram\.)} [string map {\\ {}} [$macro getName]] -> wrapper
  if {![dict exists $collars_of $wrapper]} {
    error "collars: no collar cells for [$macro getName]"
  }
  set cells [dict get $collars_of $wrapper]

  # pin side, from the mean height of the read data pins
  set box   [$macro getBBox]
  set x0    [expr {double([$box xMin]) / $dbu}]
  set x1    [expr {double([$box xMax]) / $dbu}]
  set y0    [expr {double([$box yMin]) / $dbu}]
  set y1    [expr {double([$box yMax]) / $dbu}]
  set pin_y 0.0
  set pins  0
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
      lassign [$iterm getAvgXY] found x y
      set pin_y [expr {$pin_y + double($y) / $dbu}]
      incr pins
    }
  }
  set above [expr {$pin_y / $pins > ($y0 + $y1) / 2.0}]

  # one row, spread evenly over the macro's width
  set width 0.0
  foreach inst $cells {
    set width [expr {$width + double([[$inst getMaster] getWidth]) / $dbu}]
  }
  set gap [expr {max(0.0, ($x1 - $x0 - $width) / ([llength $cells] + 1))}]
  set x   [expr {$x0 + $gap}]
  foreach inst $cells {
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    if {$above} {
      set y [expr {$y1 + $collar_row}]
    } else {
      set y [expr {$y0 - $collar_row - $height}]
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend collar_cells $inst
    set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu + $gap}]
  }
  puts [format "collars: %3d cells beside %s" [llength $cells] [$macro getName]]
}

# ---------------------------------------------------------------------------
# Input registers
# ---------------------------------------------------------------------------

# With the collar's multiplexer ahead of them, the placement set many input
# registers of the inner-row macros on the core side, under the macro from
# their pins: the multiplexer stood in the channel and the wire from it ran
# round the macro column and back (a cluster-store write data register
# missed setup by 2.36 ns at global route, run pl22). Every register that
# drives a macro input pin is therefore set at its pin's x on the pin side,
# beyond the read captures, and held through both global placements. The
# address and control pins of a macro lie within about 25 um, so the
# registers that would overlap in a row are stacked outward, every other
# row: set side by side in one row, the tree stage's legalization later
# pushed one of them 227 um to the far side of its macro and its clock
# net over the slew limit (run r20).
set input_row       [expr {42.0 + 3.78}]
set input_step      [expr {2 * 3.78}]
set site_width      0.48
set input_registers {}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box      [$macro getBBox]
  set x0       [expr {double([$box xMin]) / $dbu}]
  set x1       [expr {double([$box xMax]) / $dbu}]
  set y0       [expr {double([$box yMin]) / $dbu}]
  set y1       [expr {double([$box yMax]) / $dbu}]
  set middle_y [expr {($y0 + $y1) / 2.0}]
  set moved    0
  set taken    [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [lsearch -exact $input_registers $inst] >= 0} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x  [expr {double($pin_x) / $dbu}]
    set pin_y  [expr {double($pin_y) / $dbu}]
    set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set x      [expr {min(max($pin_x - $width / 2.0, $x0), $x1 - $width)}]
    set left   [expr {$x - $site_width}]
    set right  [expr {$x + $width + $site_width}]

    # first row outward where the register and its padding are free
    set row 0
    while {1} {
      set free 1
      foreach span [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}] {
        lassign $span a b
        if {$left < $b && $right > $a} {
          set free 0
          break
        }
      }
      if {$free} {
        break
      }
      incr row
    }
    dict lappend taken $row [list $left $right]

    set offset [expr {$input_row + $row * $input_step}]
    if {$pin_y > $middle_y} {
      set y [expr {$y1 + $offset}]
    } else {
      set y [expr {$y0 - $offset - $height}]
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend input_registers $inst
    incr moved
  }
  puts [format "collars: %3d input registers beside %s" $moved [$macro getName]]
}

# ---------------------------------------------------------------------------
# Controller
# ---------------------------------------------------------------------------

# The controller's command nets reach all 14 collars, in both bands and in
# the accumulator island, so its registers are set in a block at the
# middle of the core between the bands and held through both global
# placements. Left free they followed the register unit into a corner
# (mean x 2,330 um, y 465 um in run pl24), 1.9 mm from the farthest collar.
set controller_cells {}
foreach inst [$block getInsts] {
  if {[string match u_mbist.* [string map {\\ {}} [$inst getName]]]
      && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    lappend controller_cells $inst
  }
}
if {[llength $controller_cells] == 0} {
  error "collars: no registers of u_mbist"
}

set die      [$block getDieArea]
set middle_x [expr {double([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set middle_y [expr {double([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set per_row  10
set index    0
foreach inst $controller_cells {
  set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set column [expr {$index % $per_row}]
  set row    [expr {$index / $per_row}]
  set x [expr {$middle_x + ($column - $per_row / 2) * ($width + 1.0)}]
  set y [expr {$middle_y + $row * 2 * $height}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "collars: %3d controller registers at %.0f, %.0f um" [llength $controller_cells] $middle_x $middle_y]
