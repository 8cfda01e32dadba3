# ===========================================================================
# report_clock_trunks.tcl : clock-trunk wire by layer and spacing rule
# ===========================================================================

# A clock net is found by tracing from the ports clk and pclk through
# buffers, inverters, delay cells and the clock gates (CLK to GCLK). A net
# is a leaf when every load is a register clock pin (CLK, GATE, GATE_N of a
# flip-flop or latch) or a macro clock pin (*CLK*); every other clock net is
# a trunk.
#
# Pin access is the wiring of a trunk net that lies wholly inside a pin's
# access box: the bounding box of the instance or block pin, grown by
# access_margin on each side. A segment, patch or via counts as pin access
# only when its whole shape (width and end extension included) is inside
# one such box of its own net. Any other trunk shape on a layer other than
# Metal4 and Metal5, or a via with a pad on such a layer, breaks the rule.
#
# Wire lengths are the centre-line lengths of the segments. A patch (RECT)
# counts with its longer side.

set layout_dir $::env(LAYOUT_DIR)
set def_file   [expr {[info exists ::env(REPORT_DEF)] ? $::env(REPORT_DEF) : "$layout_dir/6_final.def"}]
set list_file  "$layout_dir/clock_trunks.txt"

set clock_ports    {clk pclk}
set trunk_layers   {Metal4 Metal5}
set access_margin  1.0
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

# Shapes of one net as {kind layer x0 y0 x1 y1 length}; kind is wire,
# patch or via.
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
          lappend shapes [list patch $layer {*}$box [expr {max($x1 - $x0, $y1 - $y0)}]]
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
          lappend shapes [list wire $layer {*}$box [expr {abs($x - $x_last) + abs($y - $y_last)}]]
        }
        set last [list $x $y $extension]
      }
      RECT - VIRTUAL {
      }
      N - S - E - W - FN - FS - FE - FW {
      }
      default {
        lassign $last x y
        set layers {}
        foreach box [via_boxes $token] {
          lassign $box via_layer x0 y0 x1 y1
          lappend shapes [list via $via_layer [expr {$x + $x0}] [expr {$y + $y0}] \
                                [expr {$x + $x1}] [expr {$y + $y1}] 0]
          lappend layers $via_layer
        }
        set layer [lindex [lsearch -all -inline -not -exact $layers $layer] 0]
        set last [list $x $y [expr {[[$tech findLayer $layer] getWidth] / 2}]]
      }
    }
  }
  return $shapes
}

# ---------------------------------------------------------------------------
# Rule check
# ---------------------------------------------------------------------------

proc inside {shape boxes} {
  lassign $shape kind layer x0 y0 x1 y1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
      return 1
    }
  }
  return 0
}

set margin [expr {int(round($access_margin * $dbu))}]
set length  [dict create]
set access  [dict create]
set off     [dict create]
set off_vias     0
set offenders    {}
set unrouted     {}
set without_rule {}
set shape_count  0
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

  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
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

  set faults 0
  foreach shape $shapes {
    lassign $shape kind layer x0 y0 x1 y1 size
    dict incr length $layer 0
    dict incr access $layer 0
    dict incr off $layer 0
    dict incr length $layer $size
    if {$layer in $trunk_layers} {
      continue
    }
    if {[inside $shape $boxes]} {
      dict incr access $layer $size
    } else {
      dict incr off $layer $size
      if {$kind eq "via"} {
        incr off_vias
      }
      incr faults
    }
  }
  if {$faults > 0} {
    lappend offenders "$name ($faults shapes)"
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set leaf_count [expr {[dict size $clock_nets] - [llength $trunk_nets]}]
puts "clock trunks: $def_file"
puts "clock nets [dict size $clock_nets] from [join $clock_ports {, }]:\
      [llength $trunk_nets] trunks, $leaf_count leaves"
puts "pin access: shapes inside a pin's box grown by $access_margin um"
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
puts [format "trunk wire off %s outside pin access: %.2f um, %d vias" \
        [join $trunk_layers " and "] [um $off_total] $off_vias]
puts "trunk nets without a double-spacing rule on [join $trunk_layers { and }]: [llength $without_rule]"
puts "unrouted trunk nets: [llength $unrouted]"
foreach {label items} [list "off rule" $offenders "no double spacing" $without_rule \
                            unrouted $unrouted "other clock loads" $other_loads] {
  foreach item [lrange $items 0 9] {
    puts "  $label: $item"
  }
  if {[llength $items] > 10} {
    puts "  $label: [expr {[llength $items] - 10}] more"
  }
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
if {$off_total > 0 || [llength $without_rule] > 0 || [llength $unrouted] > 0} {
  fail "clock trunks: [format %.2f [um $off_total]] um off [join $trunk_layers /],\
        [llength $without_rule] nets without double spacing, [llength $unrouted] unrouted"
}
puts "PASS clock trunks: [llength $trunk_nets] nets on [join $trunk_layers /] apart from pin access,\
      all with double spacing"
