# ===========================================================================
# scan_stitch.tcl : eight scan chains stitched by placement
# ===========================================================================

# Sourced by place.tcl after the first global placement. Writes the chain
# order to scan_chains_placed.txt in the layout folder.

set chain_count  8
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set band_height  [expr {4 * 3.78}]

# ---------------------------------------------------------------------------
# Clock of each scan flop
# ---------------------------------------------------------------------------

# Port behind a clock pin, through clock gates, buffers and inverters.
set clock_of_net [dict create]
proc clock_root {net} {
  global clock_of_net
  set start $net
  set root  ""
  while {$net ne "NULL"} {
    if {[dict exists $clock_of_net [$net getName]]} {
      set root [dict get $clock_of_net [$net getName]]
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  dict set clock_of_net [$start getName] $root
  return $root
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
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Flops that must not start or end a chain: the first stages of the
# synchronizers (stage1 in pfl_sync and pfl_reset_sync), any flop that takes
# its data from a register of the other clock, and any flop with constant
# data and a reset straight from a port.
proc first_stage {inst} {
  if {[regexp {(^|\.)stage1[^.]*$} [$inst getName]]} {
    return 1
  }
  set own  [clock_root [[$inst findITerm CLK] getNet]]
  set data [source_of [[$inst findITerm D] getNet]]
  if {[lindex $data 0] eq "inst"} {
    set clock [[lindex $data 1] findITerm CLK]
    if {$clock ne "NULL" && [clock_root [$clock getNet]] ne $own} {
      return 1
    }
    set reset [source_of [[$inst findITerm RESET_B] getNet]]
    if {[string match sg13g2_tie* [[[lindex $data 1] getMaster] getName]]
        && [lindex $reset 0] eq "port"} {
      return 1
    }
  }
  return 0
}

# Flops on the core or APB reset tree: the reset comes from a reset port,
# straight or through its synchronizer's test bypass, and not from a tie.
set reset_ports {rst_n presetn}
proc on_reset_tree {inst} {
  global reset_ports
  lassign [source_of [[$inst findITerm RESET_B] getNet]] kind driver
  if {$kind eq "port"} {
    return [expr {[$driver getName] in $reset_ports}]
  }
  if {$kind ne "inst"} {
    return 0
  }
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [source_of [$iterm getNet]] input_kind input
    if {$input_kind eq "port" && [$input getName] in $reset_ports} {
      return 1
    }
  }
  return 0
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach clock [dict keys $flops] {
  if {$clock ni {clk pclk}} {
    error "scan_stitch: [llength [dict get $flops $clock]] scan flops clocked from '$clock'"
  }
}
set core_flops [expr {[dict exists $flops clk]  ? [dict get $flops clk]  : {}}]
set apb_flops  [expr {[dict exists $flops pclk] ? [dict get $flops pclk] : {}}]

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------

# Runs through flops in bands of a few rows, alternating direction, from
# the top down or from the bottom up.
proc snake {flops downward} {
  global band_height
  set banded {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int(floor($y / $band_height))}]
    if {$downward} {
      set band [expr {-$band}]
    }
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend banded [list $band $along $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $banded]] {
    lindex $entry 2
  }]
}

# Each chain takes a strip of the core, down its west half and back up its
# east half, so that it starts and ends near the scan pins in the north.
proc u_turn {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  return [concat [snake [lrange $by_x 0 [expr {$half - 1}]] 1] \
                 [snake [lrange $by_x $half end] 0]]
}

# The pclk flops open the chain whose strip holds their mean x, followed by
# a lockup latch into the clk part.
set total     [expr {[llength $core_flops] + [llength $apb_flops]}]
set length    [expr {int(ceil(double($total) / $chain_count))}]
set core_by_x [lsort -real -index 1 $core_flops]

set apb_x 0.0
foreach flop $apb_flops {
  set apb_x [expr {$apb_x + [lindex $flop 1] / [llength $apb_flops]}]
}
set apb_chain [expr {$chain_count - 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [lindex $core_by_x [expr {min(($chain + 1) * $length, [llength $core_by_x]) - 1}] 1]
  if {[llength $apb_flops] > 0 && $apb_x <= $last} {
    set apb_chain $chain
    break
  }
}

set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$chain == $apb_chain ? $length - [llength $apb_flops] : $length}]
  if {$chain == $chain_count - 1} {
    set size [expr {[llength $core_by_x] - $first}]
  }
  set members [u_turn [lrange $core_by_x $first [expr {$first + $size - 1}]]]
  incr first $size
  if {$chain == $apb_chain} {
    set members [concat [snake $apb_flops 1] [list lockup] $members]
  }

  # No synchronizer first stage or spare flop opens a chain.
  set swap 0
  while {[lindex $members $swap] eq "lockup"
         || [first_stage [lindex $members $swap 0]]
         || [string match spare_* [[lindex $members $swap 0] getName]]} {
    incr swap
  }
  set element [lindex $members 0]
  lset members 0 [lindex $members $swap]
  lset members $swap $element

  # The last flop drives scan_out, which must be known once reset has
  # acted. The flop on a reset tree that lies nearest the chain's end, of
  # those behind the lockup latch, moves to the end. Its neighbours are
  # joined to each other, so the chain keeps its length.
  lassign [lindex $members end] tail tail_x tail_y
  set start [expr {max(1, [lsearch -exact $members lockup] + 1)}]
  set best  -1
  set gap   Inf
  for {set index $start} {$index < [llength $members]} {incr index} {
    lassign [lindex $members $index] inst x y
    set distance [expr {abs($x - $tail_x) + abs($y - $tail_y)}]
    if {$distance < $gap && ![first_stage $inst]
        && ![string match spare_* [$inst getName]] && [on_reset_tree $inst]} {
      set best  $index
      set gap   $distance
    }
  }
  if {$best < 0} {
    error "scan_stitch: chain $chain has no flop on a reset tree to end on"
  }
  set element [lindex $members $best]
  set members [concat [lreplace $members $best $best] [list $element]]
  puts [format "scan_stitch: chain %d ends on %s, moved %.1f um from the end" \
          $chain [[lindex $element 0] getName] $gap]
  lappend chains $members
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

set db [ord::get_db]
proc new_inst {master_name name x y} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# Removes drivers that drive nothing any more, such as the constant that
# held a scan output low.
proc drop_dead_drivers {net} {
  global block
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_dead_drivers $input
    }
  }
  odb::dbNet_destroy $net
}

set report [open $layout_dir/scan_chains_placed.txt w]
puts $report "# chain position instance master clock x_um y_um"
set index 0
foreach members $chains {
  set previous [port_net "scan_in\[$index\]"]
  set position 0
  set last_clock ""
  foreach element $members {
    if {$element eq "lockup"} {
      # transparent while pclk is low, so the clk flop behind it takes the
      # value that the last pclk flop launched on the same edge
      set latch [new_inst sg13g2_dllrq_1 scan_lockup_$index $x $y]
      set tie   [new_inst sg13g2_tiehi scan_lockup_tie_$index $x $y]
      set tie_net [odb::dbNet_create $block scan_lockup_high_$index]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect $last_clock
      [$latch findITerm D] connect $previous
      set previous [output_net $latch Q]
      puts $report [format "%d %d %s %s %s %.2f %.2f" $index $position [$latch getName] \
                      sg13g2_dllrq_1 pclk $x $y]
      incr position
      continue
    }
    lassign $element inst x y
    [$inst findITerm SCD] connect $previous
    set previous   [output_net $inst Q]
    set last_clock [[$inst findITerm CLK] getNet]
    puts $report [format "%d %d %s %s %s %.2f %.2f" $index $position [$inst getName] \
                    [[$inst getMaster] getName] [clock_root $last_clock] $x $y]
    incr position
  }

  # the scan output is driven by a buffer of its own from the last flop
  set bterm    [$block findBTerm "scan_out\[$index\]"]
  set old_net  [$bterm getNet]
  set out_net  [odb::dbNet_create $block scan_out_$index]
  $bterm disconnect
  $bterm connect $out_net
  if {$old_net ne "NULL"} {
    drop_dead_drivers $old_net
  }
  set buffer [new_inst sg13g2_buf_2 scan_out_buffer_$index $x $y]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  puts "scan_stitch: chain $index, $position cells"
  incr index
}
close $report
