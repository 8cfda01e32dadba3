# ===========================================================================
# report_clock_trunks.tcl : clock-trunk wire by layer and spacing rule
# ===========================================================================

# A clock net is found by tracing from the ports clk and pclk through
# buffers, inverters, delay cells and the clock gates (CLK to GCLK). A net
# is a leaf when every load is a register clock pin (CLK, GATE, GATE_N of a
# flip-flop or latch) or a macro clock pin (*CLK*); every other clock net is
# a trunk.
#
# Pin access is the wiring of a trunk net below Metal4 (Metal1 to Metal3
# and the vias up to Metal4) that forms one path from one of the net's pins,
# instance or block pin, to the via that takes the net onto Metal4 or
# Metal5. The path has no branch or loop, touches no other pin, carries no
# second via onto the trunk layers and ends on its pin. It may be at most
# access_bound long on Metal1 to Metal3, and a pin has one such path. Every
# other shape below Metal4 breaks the rule (a lower-layer run in the middle
# of a route, a lower-layer link between pins, a long or branched access),
# and so does every trunk shape above Metal5.
#
# The bound is the wiring the router may need to leave a pin and reach a
# legal via onto Metal4: a run on Metal2 across Metal3 tracks, then a run on
# Metal3 across Metal4 tracks. The trunk rule doubles the Metal4 spacing to
# 0.42 um, more than the 0.28 um gap to the next track (pitch 0.48 um less
# width 0.20 um), so a trunk via needs its own Metal4 track with the track
# on each side clear. One such group of three tracks is allowed on each leg,
# 3 x (0.48 + 0.42) = 2.70 um, computed below from the technology LEF.
#
# Wire lengths are the centre-line lengths of the segments. A patch (RECT)
# counts with its longer side in the table, and joins the point it is
# drawn from to the nodes it covers.

set layout_dir $::env(LAYOUT_DIR)
set def_file   [expr {[info exists ::env(REPORT_DEF)] ? $::env(REPORT_DEF) : "$layout_dir/6_final.def"}]
set list_file  "$layout_dir/clock_trunks.txt"

set clock_ports    {clk pclk}
set trunk_layers   {Metal4 Metal5}
set buffer_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
set gate_masters   {sg13g2_slgcp_1 sg13g2_lgcp_1}
set register_masters {sg13g2_dfr* sg13g2_sdf* sg13g2_dlh* sg13g2_dll*}
set register_clocks  {CLK GATE GATE_N}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {![file readable $def_file]} {
  fail "no routed DEF at $def_file"
}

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

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Clock nets
# ---------------------------------------------------------------------------

set queue {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port not found"
  }
  lappend queue [$bterm getNet]
}

set clock_nets   [dict create]
set trunk_nets   {}
set other_loads  {}
while {[llength $queue] > 0} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name  [$net getName]
  if {[dict exists $clock_nets $name]} {
    continue
  }
  dict set clock_nets $name $net
  set trunk [expr {[llength [$net getBTerms]] > 1}]

  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock] && [string match *CLK* $pin]} {
      continue
    }
    if {[matches $master $register_masters] && $pin in $register_clocks} {
      continue
    }
    set trunk 1
    if {[matches $master $buffer_masters] || ($master in $gate_masters && $pin eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } else {
      lappend other_loads "[$inst getName]/$pin ($master) on $name"
    }
  }
  if {$trunk} {
    lappend trunk_nets $net
  }
}

if {[dict size $clock_nets] == 0} {
  fail "no clock nets found"
}
if {[llength $trunk_nets] == 0} {
  fail "no clock trunk nets found under [join $clock_ports {, }]"
}

# DEF names carry escapes that the database drops.
proc plain {name} {
  return [string map {\\ {}} $name]
}
set trunk_names [dict create]
foreach net $trunk_nets {
  dict set trunk_names [plain [$net getName]] $net
}

# ---------------------------------------------------------------------------
# Trunk wiring from the DEF
# ---------------------------------------------------------------------------

# The routing of the trunk nets is read from the DEF text, because the
# database's Tcl interface cannot return the extent of a RECT patch.
set statements [dict create]
set def [open $def_file]
set in_nets 0
set current ""
while {[gets $def line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^NETS\s} $line]} {
      set in_nets 1
    }
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
    set current [expr {[dict exists $trunk_names [plain $name]] ? [plain $name] : ""}]
  }
  if {$current ne ""} {
    dict append statements $current " $line"
  }
}
close $def

proc via_boxes {name} {
  global tech block via_cache
  if {[info exists via_cache($name)]} {
    return $via_cache($name)
  }
  set via [$tech findVia $name]
  if {$via eq "NULL"} {
    set via [$block findVia $name]
  }
  if {$via eq "NULL"} {
    fail "via $name is not defined"
  }
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set via_cache($name) $boxes
  return $boxes
}

# Layers of a via, lowest first
proc via_layers {name} {
  global tech
  set layers {}
  foreach box [via_boxes $name] {
    lappend layers [lindex $box 0]
  }
  return [lsort -command {apply {{a b} {
    global tech
    expr {[[$tech findLayer $a] getRoutingLevel] - [[$tech findLayer $b] getRoutingLevel]}
  }}} [lsort -unique $layers]]
}

# Shapes of one net: {wire layer x0 y0 x1 y1 length ax ay bx by},
# {patch layer x0 y0 x1 y1 length ax ay} and {via name x y bottom top}. A
# patch is drawn from the point before it (ax ay).
proc route_shapes {text rule} {
  global tech
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) " ; " ; "} $text]]
  set shapes {}
  set routing 0
  set count [llength $tokens]
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    if {$token eq "+"} {
      incr i
      set keyword [lindex $tokens $i]
      set routing [expr {$keyword in {ROUTED FIXED COVER NOSHIELD}}]
      if {$routing} {
        incr i
        set layer [lindex $tokens $i]
        set taper 0
        set last {}
      }
      continue
    }
    if {!$routing} {
      continue
    }
    switch -- $token {
      NEW {
        incr i
        set layer [lindex $tokens $i]
        set taper 0
        set last {}
      }
      TAPER {
        set taper 1
      }
      TAPERRULE - STYLE - MASK {
        incr i
      }
      ; {
        set routing 0
      }
      ( {
        set close [lsearch -start $i $tokens )]
        set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
        set i $close
        set width [[$tech findLayer $layer] getWidth]
        if {!$taper && $rule ne "NULL"} {
          set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
          if {$layer_rule ne "NULL"} {
            set width [$layer_rule getWidth]
          }
        }
        if {[lindex $tokens [expr {$i - [llength $values] - 2}]] eq "RECT"} {
          lassign $last x y
          lassign $values dx0 dy0 dx1 dy1
          set box [list [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
                        [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
          lassign $box x0 y0 x1 y1
          lappend shapes [list patch $layer {*}$box [expr {max($x1 - $x0, $y1 - $y0)}] $x $y]
          continue
        }
        if {[lindex $tokens [expr {$i - [llength $values] - 2}]] eq "VIRTUAL"} {
          set last [lrange $values 0 1]
          continue
        }
        lassign $values x y extension
        if {$x eq "*"} {
          set x [lindex $last 0]
        }
        if {$y eq "*"} {
          set y [lindex $last 1]
        }
        if {$extension eq ""} {
          set extension [expr {$width / 2}]
        }
        if {[llength $last] == 3} {
          lassign $last x_last y_last extension_last
          set half [expr {$width / 2}]
          if {$x == $x_last} {
            set box [list [expr {$x - $half}] [expr {min($y, $y_last) - ($y < $y_last ? $extension : $extension_last)}] \
                          [expr {$x + $half}] [expr {max($y, $y_last) + ($y < $y_last ? $extension_last : $extension)}]]
          } else {
            set box [list [expr {min($x, $x_last) - ($x < $x_last ? $extension : $extension_last)}] [expr {$y - $half}] \
                          [expr {max($x, $x_last) + ($x < $x_last ? $extension_last : $extension)}] [expr {$y + $half}]]
          }
          lappend shapes [list wire $layer {*}$box [expr {abs($x - $x_last) + abs($y - $y_last)}] \
                               $x_last $y_last $x $y]
        }
        set last [list $x $y $extension]
      }
      RECT - VIRTUAL {
      }
      N - S - E - W - FN - FS - FE - FW {
      }
      default {
        lassign $last x y
        set layers [via_layers $token]
        lappend shapes [list via $token $x $y {*}$layers]
        set layer [lindex [lsearch -all -inline -not -exact $layers $layer] 0]
        set last [list $x $y [expr {[[$tech findLayer $layer] getWidth] / 2}]]
      }
    }
  }
  return $shapes
}

# ---------------------------------------------------------------------------
# Pin access
# ---------------------------------------------------------------------------

set lowest [tcl::mathfunc::min {*}[lmap name $trunk_layers {[$tech findLayer $name] getRoutingLevel}]]
set highest [tcl::mathfunc::max {*}[lmap name $trunk_layers {[$tech findLayer $name] getRoutingLevel}]]
set lower_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $lowest} {
    lappend lower_layers [$layer getName]
  }
}
if {[llength $lower_layers] == 0} {
  fail "no routing layers below [join $trunk_layers /]"
}

# access bound
set landing [$tech findLayer [lindex $trunk_layers 0]]
set feeder  [$tech findLayer [lindex $lower_layers end]]
set reach [expr {int(ceil(double(2 * [$landing getSpacing] + [$landing getWidth]) / [$landing getPitch]))}]
set access_tracks [expr {2 * $reach - 1}]
set access_bound  [expr {$access_tracks * ([$landing getPitch] + [$feeder getPitch])}]

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list $pin [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list "PIN [$bterm getName]" [[$box getTechLayer] getName] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc pins_at {node boxes} {
  lassign $node layer x y
  set found {}
  foreach box $boxes {
    lassign $box pin pin_layer x0 y0 x1 y1
    if {$pin_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend found $pin
    }
  }
  return [lsort -unique $found]
}

# Graph of the wiring below the trunk layers. A node is a point on a layer,
# an edge a piece of wire, a via or a patch between two nodes. A via onto a
# trunk layer ends in a node of its own ("up"). Returns the components, each
# {reasons length pins layers box}, and the component of every shape (-1
# for shapes on other layers).
proc lower_graph {shapes boxes} {
  global lower_layers trunk_layers access_bound

  # nodes
  set adjacent [dict create]
  set points   [dict create]
  foreach shape $shapes {
    set nodes {}
    switch [lindex $shape 0] {
      wire {
        lassign $shape kind layer x0 y0 x1 y1 size ax ay bx by
        if {$layer in $lower_layers} {
          set nodes [list [list $layer $ax $ay] [list $layer $bx $by]]
        }
      }
      via {
        lassign $shape kind name x y bottom top
        foreach layer [list $bottom $top] {
          if {$layer in $lower_layers} {
            lappend nodes [list $layer $x $y]
          }
        }
      }
    }
    foreach node $nodes {
      if {![dict exists $adjacent $node]} {
        dict set adjacent $node [dict create]
        dict lappend points [lindex $node 0] [lrange $node 1 2]
      }
    }
  }

  # edges
  set anchors {}
  set pieces  {}
  set index 0
  foreach shape $shapes {
    set anchor ""
    switch [lindex $shape 0] {
      wire {
        lassign $shape kind layer x0 y0 x1 y1 size ax ay bx by
        if {$layer in $lower_layers} {
          set anchor [list $layer $ax $ay]
          set along {}
          foreach point [dict get $points $layer] {
            lassign $point x y
            if {$ax == $bx && $x == $ax && $y >= min($ay, $by) && $y <= max($ay, $by)} {
              lappend along [list $y $x $y]
            } elseif {$ay == $by && $y == $ay && $x >= min($ax, $bx) && $x <= max($ax, $bx)} {
              lappend along [list $x $x $y]
            }
          }
          set along [lsort -integer -index 0 $along]
          for {set i 1} {$i < [llength $along]} {incr i} {
            lassign [lindex $along [expr {$i - 1}]] p0 x_a y_a
            lassign [lindex $along $i] p1 x_b y_b
            dict set adjacent [list $layer $x_a $y_a] [list $layer $x_b $y_b] [expr {$p1 - $p0}]
            dict set adjacent [list $layer $x_b $y_b] [list $layer $x_a $y_a] [expr {$p1 - $p0}]
          }
        }
      }
      patch {
        lassign $shape kind layer x0 y0 x1 y1 size ax ay
        if {$layer in $lower_layers} {
          set covered {}
          if {[dict exists $points $layer]} {
            foreach point [dict get $points $layer] {
              lassign $point x y
              if {($x == $ax && $y == $ay) || ($x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1)} {
                lappend covered [list $layer $x $y]
              }
            }
          }
          if {[llength $covered] == 0} {
            set anchor [list patch $x0 $y0 $index]
            dict set adjacent $anchor [dict create]
          } else {
            set covered [lsort -integer -index 2 [lsort -integer -index 1 $covered]]
            set anchor [lindex $covered 0]
            for {set i 1} {$i < [llength $covered]} {incr i} {
              lassign [lindex $covered [expr {$i - 1}]] layer x_a y_a
              lassign [lindex $covered $i] layer x_b y_b
              set size [expr {abs($x_b - $x_a) + abs($y_b - $y_a)}]
              dict set adjacent [list $layer $x_a $y_a] [list $layer $x_b $y_b] $size
              dict set adjacent [list $layer $x_b $y_b] [list $layer $x_a $y_a] $size
            }
          }
        }
      }
      via {
        lassign $shape kind name x y bottom top
        if {$bottom in $lower_layers} {
          set anchor [list $bottom $x $y]
          set other [expr {$top in $lower_layers ? [list $top $x $y] : [list up $index]}]
          dict set adjacent $anchor $other 0
          dict set adjacent $other $anchor 0
        }
      }
    }
    lappend anchors $anchor
    if {$anchor ne ""} {
      if {[lindex $shape 0] eq "via"} {
        foreach box [via_boxes $name] {
          lassign $box layer x0 y0 x1 y1
          if {$layer in $lower_layers} {
            lappend pieces [list $layer [expr {$x + $x0}] [expr {$y + $y0}] \
                                 [expr {$x + $x1}] [expr {$y + $y1}] $anchor]
          }
        }
      } else {
        lappend pieces [list {*}[lrange $shape 1 5] $anchor]
      }
    }
    incr index
  }

  # components
  set component [dict create]
  set components {}
  foreach start [dict keys $adjacent] {
    if {[dict exists $component $start]} {
      continue
    }
    set id [llength $components]
    set members [list $start]
    dict set component $start $id
    for {set i 0} {$i < [llength $members]} {incr i} {
      foreach next [dict keys [dict get $adjacent [lindex $members $i]]] {
        if {![dict exists $component $next]} {
          dict set component $next $id
          lappend members $next
        }
      }
    }

    set degrees 0
    set widest  0
    set length  0
    set exits   0
    set touched {}
    set loose   0
    set layers  [dict create]
    set box     {}
    foreach node $members {
      set neighbours [dict get $adjacent $node]
      set degree [dict size $neighbours]
      incr degrees $degree
      set widest [expr {max($widest, $degree)}]
      dict for {next size} $neighbours {
        incr length $size
        if {[lindex $node 0] in $lower_layers} {
          dict incr layers [lindex $node 0] $size
        }
      }
      switch [lindex $node 0] {
        up {
          incr exits
        }
        default {
          lassign $node layer x y
          if {$layer eq "patch"} {
            incr loose
          }
          if {$box eq ""} {
            set box [list $x $y $x $y]
          }
          lassign $box bx0 by0 bx1 by1
          set box [list [expr {min($bx0, $x)}] [expr {min($by0, $y)}] \
                        [expr {max($bx1, $x)}] [expr {max($by1, $y)}]]
          set here [expr {$layer eq "patch" ? {} : [pins_at $node $boxes]}]
          lappend touched {*}$here
          if {$layer ne "patch" && $degree <= 1 && [llength $here] == 0} {
            incr loose
          }
        }
      }
    }
    set length [expr {$length / 2}]
    set touched [lsort -unique $touched]

    set reasons {}
    if {[llength $touched] == 0} {
      lappend reasons "no pin"
    } elseif {[llength $touched] > 1} {
      lappend reasons "joins [llength $touched] pins"
    }
    if {$exits == 0} {
      lappend reasons "no via onto [join $trunk_layers /]"
    } elseif {$exits > 1} {
      lappend reasons "$exits vias onto [join $trunk_layers /]"
    }
    if {$degrees / 2 >= [llength $members]} {
      lappend reasons "loop"
    }
    if {$widest > 2} {
      lappend reasons "branch"
    }
    if {$loose > 0 && [llength $touched] > 0} {
      lappend reasons "end off the pin"
    }
    if {$length > $access_bound} {
      lappend reasons "longer than the bound"
    }
    set layer_lengths {}
    dict for {layer size} $layers {
      lappend layer_lengths [list $layer [expr {$size / 2}]]
    }
    lappend components [list $reasons $length $touched [lsort -index 0 $layer_lengths] $box]
  }

  # Groups are joined along the centre lines. Two groups whose shapes still
  # touch are joined by the metal itself, so both are flagged.
  set pieces [lsort -integer -index 1 $pieces]
  set count [llength $pieces]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $pieces $i] layer x0 y0 x1 y1 anchor
    set id [dict get $component $anchor]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $pieces $j] other_layer u0 v0 u1 v1 other
      if {$u0 > $x1} {
        break
      }
      set other_id [dict get $component $other]
      if {$other_layer eq $layer && $other_id != $id && $v0 <= $y1 && $v1 >= $y0} {
        foreach touching [list $id $other_id] {
          set reasons [lindex $components $touching 0]
          if {"touches another group" ni $reasons} {
            lset components $touching 0 [linsert $reasons end "touches another group"]
          }
        }
      }
    }
  }

  # one access path per pin
  set paths [dict create]
  foreach item $components {
    lassign $item reasons length touched
    if {[llength $reasons] == 0} {
      dict incr paths [lindex $touched 0]
    }
  }
  set index 0
  foreach item $components {
    lassign $item reasons length touched
    if {[llength $reasons] == 0 && [dict get $paths [lindex $touched 0]] > 1} {
      lset components $index 0 [list "[dict get $paths [lindex $touched 0]] paths from one pin"]
    }
    incr index
  }

  set owners {}
  foreach anchor $anchors {
    lappend owners [expr {$anchor eq "" ? -1 : [dict get $component $anchor]}]
  }
  return [list $components $owners]
}

# ---------------------------------------------------------------------------
# Rule check
# ---------------------------------------------------------------------------

set length  [dict create]
set access  [dict create]
set off     [dict create]
set off_vias     0
set paths        0
set longest      0
set longest_net  ""
set offenders    {}
set tally        [dict create]
set unrouted     {}
set without_rule {}
set shape_count  0
set access_total 0
set off_shapes   {}
foreach name [lsort [dict keys $trunk_names]] {
  set net [dict get $trunk_names $name]
  set rule [$net getNonDefaultRule]

  # double spacing: a rule on the net with twice the layer's own spacing
  set spaced 1
  foreach layer_name $trunk_layers {
    set layer [$tech findLayer $layer_name]
    if {$rule eq "NULL" || [$rule getLayerRule $layer] eq "NULL"
        || [[$rule getLayerRule $layer] getSpacing] < 2 * [$layer getSpacing]} {
      set spaced 0
    }
  }
  if {!$spaced} {
    lappend without_rule $name
  }

  set shapes {}
  if {[dict exists $statements $name]} {
    set shapes [route_shapes [dict get $statements $name] $rule]
  }
  if {[llength $shapes] == 0} {
    lappend unrouted $name
    continue
  }
  incr shape_count [llength $shapes]

  lassign [lower_graph $shapes [pin_boxes $net]] components owners
  foreach item $components {
    lassign $item reasons size touched layers box
    if {[llength $reasons] == 0} {
      incr paths
      incr access_total $size
      if {$size > $longest} {
        set longest $size
        set longest_net $name
      }
      continue
    }
    foreach reason $reasons {
      dict incr tally $reason
    }
    set wiring [join [lmap pair $layers {format "%s %.2f" [lindex $pair 0] [um [lindex $pair 1]]}] ", "]
    lassign $box x0 y0 x1 y1
    lappend offenders [format "%s: %s; %s um; pins {%s}; (%.2f %.2f)-(%.2f %.2f)" $name \
                         [join $reasons ", "] $wiring [join $touched ", "] \
                         [um $x0] [um $y0] [um $x1] [um $y1]]
  }

  foreach shape $shapes owner $owners {
    lassign $shape kind layer x0 y0 x1 y1 size
    if {$kind eq "via"} {
      lassign $shape kind via x y bottom top
      foreach layer [list $bottom $top] {
        dict incr length $layer 0
        dict incr access $layer 0
        dict incr off $layer 0
      }
      if {$owner >= 0 && [llength [lindex $components $owner 0]] > 0} {
        incr off_vias
        foreach via_box [via_boxes $via] {
          lassign $via_box pad_layer u0 v0 u1 v1
          if {$pad_layer in $lower_layers} {
            lappend off_shapes [list $name $pad_layer via [expr {$x + $u0}] [expr {$y + $v0}] \
                                     [expr {$x + $u1}] [expr {$y + $v1}]]
          }
        }
      } elseif {[[$tech findLayer $top] getRoutingLevel] > $highest} {
        incr off_vias
        lappend offenders [format "%s: via %s onto %s at (%.2f %.2f)" $name $via $top [um $x] [um $y]]
        dict incr tally "via above [lindex $trunk_layers end]"
      }
      continue
    }
    dict incr length $layer 0
    dict incr access $layer 0
    dict incr off $layer 0
    dict incr length $layer $size
    if {$layer in $trunk_layers} {
      continue
    }
    if {$owner >= 0 && [llength [lindex $components $owner 0]] == 0} {
      dict incr access $layer $size
    } else {
      dict incr off $layer $size
      lappend off_shapes [list $name $layer $kind $x0 $y0 $x1 $y1]
      if {$owner < 0} {
        lappend offenders [format "%s: %s on %s at (%.2f %.2f)" $name $kind $layer [um $x0] [um $y0]]
        dict incr tally "wire above [lindex $trunk_layers end]"
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set leaf_count [expr {[dict size $clock_nets] - [llength $trunk_nets]}]
puts "clock trunks: $def_file"
puts "clock nets [dict size $clock_nets] from [join $clock_ports {, }]:\
      [llength $trunk_nets] trunks, $leaf_count leaves"
puts [format "pin access: one unbranched path per pin below %s, at most %.2f um (%d tracks)" \
        [lindex $trunk_layers 0] [um $access_bound] $access_tracks]
foreach layer_name $trunk_layers {
  puts [format "double spacing on %s: at least %.3f um" $layer_name \
          [um [expr {2 * [[$tech findLayer $layer_name] getSpacing]}]]]
}
puts ""
puts [format "%-10s %14s %14s %14s" layer "trunk um" "pin access um" "off rule um"]
foreach layer [lsort [dict keys $length]] {
  puts [format "%-10s %14.2f %14.2f %14.2f" $layer [um [dict get $length $layer]] \
          [um [dict get $access $layer]] [um [dict get $off $layer]]]
}
puts ""

set off_total 0
dict for {layer value} $off {
  incr off_total $value
}
puts [format "pin access wire accepted: %.2f um in %d paths, longest path %.2f um (%s)" \
        [um $access_total] $paths [um $longest] $longest_net]
puts [format "trunk wire off %s outside pin access: %.2f um, %d vias" \
        [join $trunk_layers " and "] [um $off_total] $off_vias]
puts "wiring groups off rule: [llength $offenders]"
dict for {reason count} $tally {
  puts "  $reason: $count"
}
puts "trunk nets without a double-spacing rule on [join $trunk_layers { and }]: [llength $without_rule]"
puts "unrouted trunk nets: [llength $unrouted]"
foreach {label items limit} [list "off rule" $offenders 100 "no double spacing" $without_rule 10 \
                                  unrouted $unrouted 10 "other clock loads" $other_loads 10] {
  foreach item [lrange $items 0 [expr {$limit - 1}]] {
    puts "  $label: $item"
  }
  if {[llength $items] > $limit} {
    puts "  $label: [expr {[llength $items] - $limit}] more"
  }
}

# Shapes off the rule, one per line (net, layer, wire, patch or via, box in
# um), for a reroute of the nets that they belong to.
if {[info exists ::env(REPORT_OFF_RULE)]} {
  set channel [open $::env(REPORT_OFF_RULE) w]
  foreach item $off_shapes {
    lassign $item name layer kind x0 y0 x1 y1
    puts $channel [format "%s %s %s %.3f %.3f %.3f %.3f" $name $layer $kind \
                     [um $x0] [um $y0] [um $x1] [um $y1]]
  }
  close $channel
}

# cross-check with the list written by the clock tree stage
if {[file readable $list_file]} {
  set listed {}
  set channel [open $list_file]
  foreach word [regexp -all -inline {\S+} [regsub -all -line {#.*$} [read $channel] ""]] {
    lappend listed [plain $word]
  }
  close $channel
  set common 0
  foreach word [lsort -unique $listed] {
    if {[dict exists $trunk_names $word]} {
      incr common
    }
  }
  puts "cross-check: $list_file lists [llength [lsort -unique $listed]] nets, $common of them traced here"
}

if {$shape_count == 0} {
  fail "no routed trunk wiring in $def_file"
}
# A group of stacked vias alone has no length, so the groups are counted too.
if {$off_total > 0 || $off_vias > 0 || [llength $offenders] > 0
    || [llength $without_rule] > 0 || [llength $unrouted] > 0} {
  fail "clock trunks: [format %.2f [um $off_total]] um and $off_vias vias off\
        [join $trunk_layers /] in [llength $offenders] groups, [llength $without_rule] nets\
        without double spacing, [llength $unrouted] unrouted"
}
puts "PASS clock trunks: [llength $trunk_nets] nets on [join $trunk_layers /] apart from pin access,\
      all with double spacing"
