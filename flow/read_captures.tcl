# ===========================================================================
# read_captures.tcl : SRAM read captures into their channel
# ===========================================================================

# Sourced by place.tcl after the first global placement. The timing-driven
# placement pulls the read captures of the north band's inner row (and of
# the south band's cluster macro in its inner row) to the core side of
# their SRAM, where their loads are: 143 of 152 in run c1. The read data
# then goes round the macro's end, through the 10 um strip at the die edge
# or a gap, and the cluster-store read path of 5.5 ns clock-to-output met
# setup by 0.037 ns at the sign-off. Each capture register is set on its
# pin's side, at its pin's x, just beyond the halo, and held there through
# the incremental global placement. Legalization moves it to a free site.
# Only registers that the read data reaches without a buffer are moved:
# in run c2 that left 120 of 152 on the core side, and the route's worst
# end rose from -1.586 to -0.444 ns. Moving the buffers ahead of the
# others as well (536 cells, run c3) gave -0.396 ns worst but -20.3 ns
# total, as the capture registers' own loads then stood far away.

# The halo is floorplan.tcl's 40 um, and 2 um more keep the cells off it.
set capture_offset 42.0
set read_captures {}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set box_x0 [expr {double([$box xMin]) / $dbu}]
  set box_x1 [expr {double([$box xMax]) / $dbu}]
  set box_y0 [expr {double([$box yMin]) / $dbu}]
  set box_y1 [expr {double([$box yMax]) / $dbu}]
  set middle_y [expr {($box_y0 + $box_y1) / 2.0}]
  set moved 0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [expr {double($pin_x) / $dbu}]
    set pin_y [expr {double($pin_y) / $dbu}]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        continue
      }
      set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
      set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
      if {$pin_y > $middle_y} {
        set y [expr {$box_y1 + $capture_offset}]
      } else {
        set y [expr {$box_y0 - $capture_offset - $height}]
      }
      set x [expr {min(max($pin_x - $width / 2.0, $box_x0), $box_x1 - $width)}]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      lappend read_captures $inst
      incr moved
    }
  }
  puts [format "read_captures: %3d registers beside %s" $moved [$macro getName]]
}
