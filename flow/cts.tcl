# ===========================================================================
# cts.tcl : clock trees, trunk rule, timing repair
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/repair_ledger.tcl

load_corners 4_place
source $flow_dir/padding.tcl
puts "cts: one site of padding on [set_rule_padding] masters"
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp}

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

# The registers at the SRAM pins (read captures and input registers) stand
# in crowded rows beside their macro. Legalizing the moved clock gates and
# tree buffers pushed some of them far away, one 227 um to the far side of
# its macro and another 159 um, and their gated clock nets then went over
# the slew limit (runs r20 and pl26). They are held in place while this
# stage legalizes, so the tree's cells take the free sites instead. The
# timing repair behind the tree moves cells as well: in run pl28 it took a
# cluster-store capture 156 um and a track-store capture 209 um across
# their macro, and the capture's gated clock net went over the slew limit
# at the sign-off (188 ps against 150). Held in place through the repair
# as well, the registers changed the repair's course, and a queue register
# of the cluster binner ended 2.25 ns short at global route behind a net
# laid round a macro (run pl29). The repair therefore runs as before, and
# every register at an SRAM pin that it moved by more than put_back_reach
# is set back to its place and legalized from there; nudges of a few sites
# stay. Set back with every nudge (418 registers), two registers were left
# overlapping (run pl30).
set pin_registers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $macro && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        dict set pin_registers [$inst getName] $inst
      }
    }
  }
}
puts "cts: [dict size $pin_registers] registers at SRAM pins held through legalization"

set loose_registers [dict create]
proc hold_pin_registers {status} {
  global pin_registers loose_registers
  dict for {name inst} $pin_registers {
    if {![dict exists $loose_registers $name]} {
      $inst setPlacementStatus $status
    }
  }
}

proc legalize {} {
  hold_pin_registers FIRM
  detailed_placement
  hold_pin_registers PLACED
}

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# Every switching port gets a buffer of its own before the tree is built.
# buffer_ports leaves out inputs under case analysis, and those that reach
# anything but a buffer get one here.
buffer_ports -inputs -outputs

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getName] in {clk pclk}
      || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
      -buffer_name port_buffer -net_name port_buffer
  }
}
legalize

# ---------------------------------------------------------------------------
# Clock nets
# ---------------------------------------------------------------------------

# Walks each clock from its port. A net is a leaf only when every load is a
# register or macro clock pin; one that drives a buffer, an inverter or a
# clock gate is a trunk.
proc is_clock_sink {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  regexp {^sg13g2_(s?df|dl[hl])} [$master getName]
}

# Also returns, for each net, the last clock gate on its way from the port,
# or nothing where it is ungated.
proc clock_nets {block roots} {
  set trunks {}
  set leaves {}
  set gate_of [dict create]
  set queue {}
  foreach root $roots {
    lappend queue [list [$block findNet $root] {}]
  }
  while {[llength $queue]} {
    lassign [lindex $queue 0] net gate
    set queue [lrange $queue 1 end]
    dict set gate_of [$net getName] $gate
    set trunk 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_sink $inst]} {
        continue
      }
      set trunk 1
      set next_gate $gate
      if {[string match *lgcp* [[$inst getMaster] getName]]} {
        set next_gate [$inst getName]
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] $next_gate]
        }
      }
    }
    if {$trunk} {
      lappend trunks [$net getName]
    } else {
      lappend leaves [$net getName]
    }
  }
  list $trunks $leaves $gate_of
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# Liberty's fanout limit of 8 holds on the tree too, so leaf clusters stop
# at 8 sinks. Without a skew bound the builder spends skew on timing.
set cluster_size 8
set max_skew     0.15

estimate_parasitics -placement
build_clock_tree $cluster_size $max_skew

# A clock of ten registers or fewer can be left without a tree, and its
# port would then break the fanout limit.
foreach clock {clk pclk} {
  set loads [llength [[$block findNet $clock] getITerms]]
  if {$loads > $cluster_size} {
    error "cts: $clock drives $loads pins straight from its port"
  }
}

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# The read captures of an SRAM lie along the whole channel, so the macro
# shares only the top of the tree with them, and the derates on the rest
# come off the read path, which has no slack to give. Each SRAM therefore
# gets a buffer of its own, fed from the nearby tree net whose arrival
# brings its clock pins closest to sram_lead ahead of its captures' mean,
# behind the same clock gate as before, if any. The buffer stands at that
# net's driver, so the long wire to the macro loads no other branch.
# Writes into the SRAMs have over 3 ns of setup slack, and their hold gains
# by the same amount.
set sram_lead   0.30
set sram_reach  300.0
set sram_buffer sg13g2_buf_4
set sram_delay  0.10
set dbu         [$block getDbUnitsPerMicron]

# Tree nets with room for one more load, within reach of a point and
# behind the given gate, by how close their driver's arrival lies to the
# target: {net x y gap} each. Drivers of size 1 and 2 are left out, since
# the builder uses them as delays, which a further load would stretch.
proc nearest_in_time {point gate target {reach ""}} {
  global block trunks leaves gate_of cluster_size sram_reach
  if {$reach eq ""} {
    set reach $sram_reach
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign $point pin_x pin_y
  set ranked {}
  foreach name [concat $trunks $leaves] {
    if {![dict exists $gate_of $name] || [dict get $gate_of $name] ne $gate} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] > $cluster_size} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)_[12]$} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] valid x y
    if {hypot($x - $pin_x, $y - $pin_y) / $dbu > $reach} {
      continue
    }
    set output [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set time [pin_arrival $output slow]
    if {$time ne ""} {
      lappend ranked [list $net $x $y [expr {abs($time - $target)}]]
    }
  }
  lsort -real -index 3 $ranked
}

estimate_parasitics -placement
lassign [clock_nets $block {clk}] trunks leaves gate_of

set sram_buffers {}
foreach macro [get_cells -hierarchical *u_macro] {
  set captures [sram_capture_clocks $macro]
  set times    [lmap capture $captures {pin_arrival $capture slow}]
  set aim      [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $sram_lead}]
  set inst     [$block findInst [get_full_name $macro]]
  set pins     [sram_clock_pins $macro]
  set iterms   [lmap pin $pins {$inst findITerm [get_name $pin]}]
  set point    [lrange [[lindex $iterms 0] getAvgXY] 1 2]
  set gate     [dict get $gate_of [[[lindex $iterms 0] getNet] getName]]

  set best [lindex [nearest_in_time $point $gate [expr {$aim - $sram_delay}]] 0]
  if {$best eq ""} {
    error "cts: no tree net within reach of [get_full_name $macro]"
  }
  lassign $best net x y gap

  set old_nets {}
  foreach iterm $iterms {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  set name [string map {. _ [ _ ] _ \\ {}} [get_full_name $macro]]_clock
  set buffer [insert_buffer -buffer_cell $sram_buffer -load_pins $pins \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $name -net_name $name]
  lappend sram_buffers [list $macro [get_full_name $buffer] $aim $point $gate]
  puts [format "cts: %s on %s through its own buffer" [get_full_name $macro] [$net getName]]

  foreach old [lsort -unique $old_nets] {
    if {[llength [$old getITerms]] == 1} {
      set dead [[$old getFirstOutput] getInst]
      puts "cts: [$dead getName] drives nothing now, removed"
      odb::dbInst_destroy $dead
      odb::dbNet_destroy $old
    }
  }
}

# The buffer and its wire take longer than assumed where the macro lies
# far from the net, or behind it. Each buffer is tried on the six nets that
# its measured delay ranks first, within half as far again, and stays where
# its clock pins come closest to the aim.
proc sram_lead_error {macro aim} {
  set pin [lindex [sram_clock_pins $macro] 0]
  expr {abs([pin_arrival $pin slow] - $aim)}
}

proc feed_buffer {buffer net x y} {
  set iterm [$buffer findITerm A]
  $iterm disconnect
  $iterm connect $net
  $buffer setLocation $x $y
  estimate_parasitics -placement
}

estimate_parasitics -placement
foreach entry $sram_buffers {
  lassign $entry macro name aim point gate
  set buffer [$block findInst $name]
  set pin    [lindex [sram_clock_pins $macro] 0]
  set delay  [expr {[pin_arrival $pin slow] - [pin_arrival [get_pins $name/A] slow]}]

  set location [$buffer getLocation]
  set kept     [list [[$buffer findITerm A] getNet] {*}$location [sram_lead_error $macro $aim]]
  set ranked [nearest_in_time $point $gate [expr {$aim - $delay}] [expr {1.5 * $sram_reach}]]
  foreach candidate [lrange $ranked 0 5] {
    lassign $candidate net x y
    feed_buffer $buffer $net $x $y
    set error [sram_lead_error $macro $aim]
    if {$error < [lindex $kept 3]} {
      set kept [list $net $x $y $error]
    }
  }
  lassign $kept net x y error
  feed_buffer $buffer $net $x $y
  puts [format "cts: %s fed from %s, %.3f ns off its aim" $name [$net getName] $error]
}

# ---------------------------------------------------------------------------
# pclk against clk
# ---------------------------------------------------------------------------

# In shift the tester drives clk and pclk from one scan clock, and every
# register keeps its hold check at D, so the data paths between the two
# domains need the trees to be level. The pclk tree is short, so buffers go
# in at its root until its mean arrival reaches that of clk. The chain is
# built of the tree's own cells, which keeps the two alike at both corners.
set chain_buffer sg13g2_buf_2
set chain_limit  30
set clk_mean     [lindex [arrival_spread [clock_arrivals clk slow]] 1]
set port_box     [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set port_xy      [list [$port_box xMin] [$port_box yMin]]

estimate_parasitics -placement
for {set count 0} {1} {incr count} {
  set pclk_mean [lindex [arrival_spread [clock_arrivals pclk slow]] 1]
  if {$pclk_mean >= $clk_mean - 0.05} {
    break
  }
  if {$count >= $chain_limit} {
    error [format "cts: pclk still %.3f ns early after %d buffers" \
             [expr {$clk_mean - $pclk_mean}] $count]
  }
  insert_buffer -net pclk -buffer_cell $chain_buffer -buffer_name pclk_delay \
    -net_name pclk_delay -location [lmap value $port_xy {expr {double($value) / $dbu}}]
  estimate_parasitics -placement
}
puts [format "cts: %d buffers ahead of the pclk tree, mean arrival %.3f ns against %.3f for clk" \
        $count $pclk_mean $clk_mean]

# ---------------------------------------------------------------------------
# Scan chains by leaf
# ---------------------------------------------------------------------------

# A scan link between registers on different branches of the tree met hold
# only with buffers: the uncommon clock paths open the window by 0.10 to
# 0.25 ns at the fast corner, and the sign-off's extraction read such links
# up to 0.1 ns worse than the flow's. The clk part of each chain is put in
# leaf order instead: the registers of one leaf net in a row, the next leaf
# the one nearest the last register, each level beyond two by which its
# branch parts from the last leaf's counting as 40 um more. Each chain
# keeps its registers, both ends, its pclk segment and lockup latch. A
# register's scan input moves to the net that fed its predecessor's old
# successor, so that buffers which placement put between an output and its
# scan load stay where they are. The order as stitched stays in
# scan_chains_placed.txt, and the new one goes to scan_chains.txt.
set branch_penalty 40.0

# Tree cells from a leaf net's driver up to the root, through the clock
# input of a clock gate.
proc tree_path {net} {
  set cells {}
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    lappend cells [$inst getName]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return $cells
}

# Tree cells below the one that two paths share, on the longer side.
proc levels_apart {path other} {
  set level 0
  foreach cell $path {
    set found [lsearch -exact $other $cell]
    if {$found >= 0} {
      return [expr {max($level, $found)}]
    }
    incr level
  }
  return $level
}

proc um_of {inst} {
  global dbu
  lassign [$inst getLocation] x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc middle_of {insts} {
  set places [lmap inst $insts {um_of $inst}]
  list [expr {[tcl::mathop::+ 0.0 {*}[lmap place $places {lindex $place 0}]] / [llength $places]}] \
       [expr {[tcl::mathop::+ 0.0 {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
}

# Chain number to its lines of a chain file, in order, each split at its
# spaces so that the backslashes of the names stay.
proc read_chains {file} {
  set chains [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {![string match #* $line]} {
      set fields [split $line]
      dict lappend chains [lindex $fields 0] $fields
    }
  }
  close $stream
  return $chains
}

# Registers from the given place onward, each time the nearest of those
# left.
proc nearest_walk {insts x y} {
  set walk {}
  while {[llength $insts]} {
    set best     0
    set best_gap Inf
    for {set index 0} {$index < [llength $insts]} {incr index} {
      lassign [um_of [lindex $insts $index]] inst_x inst_y
      set gap [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$gap < $best_gap} {
        set best     $index
        set best_gap $gap
      }
    }
    set inst  [lindex $insts $best]
    set insts [lreplace $insts $best $best]
    lassign [um_of $inst] x y
    lappend walk $inst
  }
  return $walk
}

proc leaf_of {inst} {
  [[$inst findITerm CLK] getNet] getName
}

set chains  [read_chains $layout_dir/scan_chains_placed.txt]
set paths   [dict create]
set report  [open $layout_dir/scan_chains.txt w]
set moved   0
set old_gap 0.0
set new_gap 0.0
puts $report "# chain position instance master clock x_um y_um"
dict for {index lines} $chains {
  set insts  [lmap line $lines {$block findInst [lindex $line 2]}]
  set lockup [lsearch -regexp [lmap line $lines {lindex $line 2}] {^scan_lockup_}]
  set body   [lrange $insts [expr {$lockup + 1}] end]
  set first  [lindex $body 0]
  set last   [lindex $body end]
  set stitched [dict create]
  set taps     [dict create]
  foreach inst [lrange $body 1 end] previous [lrange $body 0 end-1] {
    dict set stitched $inst $previous
    dict set taps $previous [[$inst findITerm SCD] getNet]
  }

  set groups [dict create]
  foreach inst $body {
    set leaf [leaf_of $inst]
    if {![dict exists $paths $leaf]} {
      dict set paths $leaf [tree_path [[$inst findITerm CLK] getNet]]
    }
    if {$inst ne $first && $inst ne $last} {
      dict lappend groups $leaf $inst
    }
  }
  set middles [dict create]
  dict for {leaf members} $groups {
    dict set middles $leaf [middle_of $members]
  }

  set order [list $first]
  set leaf  [leaf_of $first]
  set final [leaf_of $last]
  while {[dict size $groups]} {
    lassign [um_of [lindex $order end]] x y
    set next ""
    set best Inf
    dict for {candidate members} $groups {
      if {$candidate eq $final && [dict size $groups] > 1} {
        continue
      }
      lassign [dict get $middles $candidate] middle_x middle_y
      set cost [expr {abs($middle_x - $x) + abs($middle_y - $y)}]
      if {$cost >= $best} {
        continue
      }
      if {$candidate ne $leaf} {
        set apart [levels_apart [dict get $paths $leaf] [dict get $paths $candidate]]
        set cost  [expr {$cost + $branch_penalty * max(0, $apart - 2)}]
      }
      if {$cost < $best} {
        set next $candidate
        set best $cost
      }
    }
    lappend order {*}[nearest_walk [dict get $groups $next] $x $y]
    dict unset groups $next
    set leaf $next
  }
  lappend order $last

  foreach inst [lrange $order 1 end] previous [lrange $order 0 end-1] {
    set old [dict get $stitched $inst]
    lassign [um_of $inst] x y
    lassign [um_of $previous] px py
    set new_gap [expr {$new_gap + abs($x - $px) + abs($y - $py)}]
    lassign [um_of $old] px py
    set old_gap [expr {$old_gap + abs($x - $px) + abs($y - $py)}]
    if {$old ne $previous} {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect [dict get $taps $previous]
      incr moved
    }
  }

  set position 0
  foreach inst [concat [lrange $insts 0 $lockup] $order] {
    set line [lindex $lines [lsearch -exact $insts $inst]]
    puts $report [format "%d %d %s %s %s %.2f %.2f" $index $position {*}[lrange $line 2 4] \
                    {*}[um_of $inst]]
    incr position
  }
}
close $report
puts [format "cts: %d scan inputs moved, scan links %.0f um against %.0f um as stitched" \
        $moved $new_gap $old_gap]

# ---------------------------------------------------------------------------
# Trunks and leaves
# ---------------------------------------------------------------------------

lassign [clock_nets $block {clk pclk}] trunks leaves
puts "cts: [llength $trunks] trunk nets, [llength $leaves] leaf nets"

set trunk_file [open $layout_dir/clock_trunks.txt w]
puts $trunk_file [join [lsort $trunks] \n]
close $trunk_file

# ---------------------------------------------------------------------------
# Tree cells and the Metal4 straps
# ---------------------------------------------------------------------------

# A trunk leaves each pin by a via onto Metal4, which with the double
# spacing needs a free Metal4 track with the track on each side clear.
# Tree cells whose clock pins lay under or beside a Metal4 strap reached
# Metal4 only after 3 to 5 um on Metal3, beyond the pin-access bound of the
# trunk report, so they are moved clear of the straps. Neighbouring cells
# of one trunk net were joined by Metal3 alone, so tree cells also keep two
# free sites on each side.
set strap_clearance 1.5
set tree_padding    2
set site_width      [[lindex [$block getRows] 0] getSpacing]

set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal4"
          && [$box getDY] > [$box getDX]} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set straps [lsort -unique $straps]
if {[llength $straps] == 0} {
  error "cts: no Metal4 straps found"
}

# Shift that takes the span x0..x1 clear of every strap, 0 if it is clear.
proc strap_shift {x0 x1} {
  global straps strap_clearance dbu site_width
  set clearance [expr {round($strap_clearance * $dbu)}]
  foreach strap $straps {
    lassign $strap s0 s1
    if {$x1 > $s0 - $clearance && $x0 < $s1 + $clearance} {
      set right [expr {$s1 + $clearance - $x0}]
      set left  [expr {$s0 - $clearance - $x1}]
      set shift [expr {$right < -$left ? $right : $left}]
      set sites [expr {int(ceil(abs(double($shift)) / $site_width))}]
      return [expr {($shift < 0 ? -1 : 1) * $sites * $site_width}]
    }
  }
  return 0
}

set tree_insts [dict create]
foreach name $trunks {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {![is_clock_sink $inst]} {
      dict lappend tree_insts [$inst getName] $iterm
    }
  }
}

set moved 0
dict for {name iterms} $tree_insts {
  set inst [$block findInst $name]
  set x0 {}
  set x1 {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend x0 [$box xMin]
    lappend x1 [$box xMax]
  }
  set shift [strap_shift [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::max {*}$x1]]
  if {$shift != 0} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    incr moved
  }
}
# A load of a trunk net that stands a few microns from its driver was
# joined to it on Metal3 alone, in the pclk chain above all. Such loads are
# moved a few rows away from their driver, towards the middle of the die,
# net by net from the root, so that each leg leaves on Metal4.
set min_apart [expr {round(8.0 * $dbu)}]
set row_step  [[lindex [$block getRows] 0] getBBox]
set row_step  [expr {[$row_step yMax] - [$row_step yMin]}]
set middle_y  [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set spread 0
foreach name $trunks {
  set net    [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] valid driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$iterm eq $driver || ![dict exists $tree_insts [$inst getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] valid x y
    set apart [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$apart >= $min_apart} {
      continue
    }
    set rows [expr {int(ceil(double($min_apart - abs($x - $driver_x)) / $row_step))}]
    set sign [expr {$y > $driver_y || ($y == $driver_y && $y < $middle_y) ? 1 : -1}]
    lassign [$inst getLocation] inst_x inst_y
    $inst setLocation $inst_x [expr {$inst_y + $sign * $rows * $row_step}]
    incr spread
  }
}

set_placement_padding -instances [get_cells [dict keys $tree_insts]] \
  -left $tree_padding -right $tree_padding
legalize

set near 0
dict for {name iterms} $tree_insts {
  set x0 {}
  set x1 {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend x0 [$box xMin]
    lappend x1 [$box xMax]
  }
  if {[strap_shift [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::max {*}$x1]] != 0} {
    incr near
  }
}
set close 0
foreach name $trunks {
  set net    [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] valid driver_x driver_y
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [dict exists $tree_insts [[$iterm getInst] getName]]} {
      lassign [$iterm getAvgXY] valid x y
      if {abs($x - $driver_x) + abs($y - $driver_y) < $min_apart} {
        incr close
      }
    }
  }
}
puts "cts: [dict size $tree_insts] tree cells, $moved moved clear of the Metal4 straps,\
      $near still within $strap_clearance um after legalization"
puts "cts: $spread loads moved away from their driver, $close still within\
      [expr {double($min_apart) / $dbu}] um after legalization"

# ---------------------------------------------------------------------------
# Trunk routing rule
# ---------------------------------------------------------------------------

# Trunks run on Metal4 and Metal5 at twice the layer's spacing. Leaves are
# routed like signals.
create_ndr -name clock_trunk -spacing {Metal4:Metal5 *2}
foreach name $trunks {
  assign_ndr -ndr clock_trunk -net $name
}
keep_net_layers [get_nets $trunks] Metal4-Metal5

# ---------------------------------------------------------------------------
# Timing repair behind the tree
# ---------------------------------------------------------------------------

load_tree_timing
add_sram_hold_margin
estimate_parasitics -placement

puts "cts: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The repairs may retune a tree that has a skew bound, which undoes the
# SRAM pins' lead, so the tree's cells and nets are held while they run.
set tree_nets  [get_nets [concat $trunks $leaves]]
set tree_cells {}
foreach name [concat $trunks $leaves] {
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver ne "NULL"} {
    lappend tree_cells [[$driver getInst] getName]
  }
}
set tree_cells [get_cells $tree_cells]
set_dont_touch $tree_nets
set_dont_touch $tree_cells

set pin_places [dict create]
dict for {name inst} $pin_registers {
  dict set pin_places $name [$inst getLocation]
}
ledger_before cts_setup setup
repair_timing -setup
ledger_after cts_setup
ledger_before cts_hold hold
repair_timing -hold
ledger_after cts_hold
set put_back_reach 20.0
set put_far 0.0
dict for {name inst} $pin_registers {
  lassign [dict get $pin_places $name] x y
  lassign [$inst getLocation] now_x now_y
  set apart [expr {double(abs($now_x - $x) + abs($now_y - $y)) / $dbu}]
  if {$apart > $put_back_reach} {
    set put_far [expr {max($put_far, $apart)}]
    $inst setLocation $x $y
    dict set loose_registers $name $inst
  }
}
puts [format "cts: %d registers at SRAM pins set back after the repair, the farthest moved %.1f um" \
        [dict size $loose_registers] $put_far]

unset_dont_touch $tree_nets
unset_dont_touch $tree_cells
legalize
set loose_far 0.0
dict for {name inst} $loose_registers {
  lassign [dict get $pin_places $name] x y
  lassign [$inst getLocation] now_x now_y
  set loose_far [expr {max($loose_far, double(abs($now_x - $x) + abs($now_y - $y)) / $dbu)}]
}
puts [format "cts: the registers set back lie at most %.1f um from their place after legalization" $loose_far]
set loose_registers [dict create]
check_placement -verbose

save_stage 5_cts

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_stage $layout_dir/5_cts.rpt
