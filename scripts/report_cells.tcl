# ===========================================================================
# report_cells.tcl : cells by class, hold buffers and band channels
# ===========================================================================

set layout_dir $::env(LAYOUT_DIR)
set def_file   [expr {[info exists ::env(REPORT_DEF)] ? $::env(REPORT_DEF) : "$layout_dir/pfl_linker.def"}]
set netlist    [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/synth/pfl_linker.v"}]

proc fail {message} {
  puts "report_cells: FAIL $message"
  exit 1
}

foreach file [list $def_file $netlist] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "no readable input at $file"
  }
}

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
                RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $def_file

source [file join [file dirname [file normalize [info script]]] cell_units.tcl]

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $def_file"
}
set dbu [$block getDbUnitsPerMicron]

proc um2 {value} {
  global dbu
  expr {double($value) / $dbu / $dbu}
}

proc area_of {inst} {
  set master [$inst getMaster]
  expr {wide([$master getWidth]) * [$master getHeight]}
}

set start [clock milliseconds]
if {[catch {cell_units::classify $block} cells]} {
  fail $cells
}
if {[dict size $cells] == 0} {
  fail "no instances in $def_file"
}

# ---------------------------------------------------------------------------
# Synthesized names
# ---------------------------------------------------------------------------

# Instance lines of the flat netlist: master, then the name, escaped or
# plain. Layout names carry backslashes before brackets, which go.
set synthesized [dict create]
set modules 0
set stream [open $netlist]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*module\s} $line]} {
    incr modules
  } elseif {[regexp {^\s+(\w+)\s+\\?(\S+)\s*\($} $line -> master name]
            && $master ni {module input output inout wire assign}} {
    dict set synthesized $name 1
  }
}
close $stream
if {$modules != 1 || [dict size $synthesized] == 0} {
  fail "$netlist: $modules modules and [dict size $synthesized] instances, expected one flat module"
}

# ---------------------------------------------------------------------------
# Cells by class
# ---------------------------------------------------------------------------

set classes {logic register clock_gate tie port_buffer repair_buffer hold_buffer clock_tree
             antenna lockup scan_enable_buffer spare macro}
foreach class $classes {
  foreach field {count area synthesized added} {
    set total($class,$field) 0
  }
}
set placed    [dict create]
set unplaced  0
set kept      0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [dict get $cells $name] unit class
  if {$class eq "fill"} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
    continue
  }
  dict set placed $name $inst
  incr total($class,count)
  incr total($class,area) [area_of $inst]
  if {[dict exists $synthesized [string map {\\ {}} $name]]} {
    incr total($class,synthesized)
    incr kept
  } else {
    incr total($class,added)
  }
}
if {$unplaced > 0} {
  fail "$unplaced cells are not placed in $def_file"
}

# Flops keep their names through the scan swap, so a register missing from
# the netlist means that the two do not belong together.
if {$total(register,added) > 0} {
  fail "$total(register,added) registers of $def_file are not in $netlist"
}

puts "cells: $def_file"
puts [format "netlist: %s, %d instances, %d of them in this layout, %d removed by layout" \
        $netlist [dict size $synthesized] $kept [expr {[dict size $synthesized] - $kept}]]
puts "units: [join [cell_units::units] { }]"
puts ""
puts "Placed cells by class, fill excluded"
puts ""
set rule [string repeat - 88]
puts [format "%-22s %10s %14s %13s %13s" class cells "area um2" synthesized "by layout"]
puts $rule
foreach field {count area synthesized added} {
  set sum($field) 0
}
foreach class $classes {
  if {$class eq "spare"} {
    puts [format "%-22s %10d %14.1f %13d %13d" "cells without spares" $sum(count) \
            [um2 $sum(area)] $sum(synthesized) $sum(added)]
  }
  if {$class eq "macro"} {
    puts [format "%-22s %10d %14.1f %13d %13d" "standard cells" $sum(count) [um2 $sum(area)] \
            $sum(synthesized) $sum(added)]
  }
  puts [format "%-22s %10d %14.1f %13d %13d" $class $total($class,count) \
          [um2 $total($class,area)] $total($class,synthesized) $total($class,added)]
  foreach field {count area synthesized added} {
    incr sum($field) $total($class,$field)
  }
}
puts $rule
puts [format "%-22s %10d %14.1f %13d %13d" total $sum(count) [um2 $sum(area)] \
        $sum(synthesized) $sum(added)]
if {$sum(count) == 0 || $total(macro,count) == 0 || $total(register,count) == 0} {
  fail "no placed macros or registers in $def_file"
}

# ---------------------------------------------------------------------------
# Paths through hold buffers
# ---------------------------------------------------------------------------

proc cell_of {inst} {
  global cells
  dict get $cells [$inst getName]
}

# Layout buffers are looked through, clock tree cells excepted.
proc passes {inst} {
  expr {[cell_units::buffer_like [[$inst getMaster] getName]]
        && [lindex [cell_of $inst] 1] ne "clock_tree"}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Start of the path: the first driver behind the buffers in front.
proc path_start {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return unconnected
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0 ? "top" : "undriven"}]
    }
    set inst [$driver getInst]
    if {![passes $inst]} {
      return [lindex [cell_of $inst] 0]
    }
  }
}

# Ends of the path: every register, SRAM or port pin reached forward
# through buffers and combinational logic. Returns the kinds of the end
# pins, the units of the ends and whether any logic was crossed.
proc path_ends {inst} {
  set kinds  [dict create]
  set units  [dict create]
  set logic  0
  set seen   [dict create]
  set queue  [list [output_net $inst]]
  while {[llength $queue]} {
    set net   [lindex $queue end]
    set queue [lreplace $queue end end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict incr kinds port
        dict incr units top
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      lassign [cell_of $load] unit class
      set pin [[$iterm getMTerm] getName]
      switch -- $class {
        register - lockup - spare {
          if {$pin in {SCD SCE} || $class eq "lockup"} {
            dict incr kinds scan_input
          } elseif {$pin eq "D"} {
            dict incr kinds data
          } else {
            dict incr kinds other
          }
          dict incr units $unit
        }
        macro {
          dict incr kinds sram
          dict incr units macro
        }
        logic - tie - repair_buffer - hold_buffer - scan_enable_buffer - port_buffer {
          if {![passes $load]} {
            set logic 1
          }
          lappend queue [output_net $load]
        }
        default {
          dict incr kinds other
          dict incr units $unit
        }
      }
    }
  }
  list [lsort [dict keys $kinds]] $units $logic
}

proc majority {counts} {
  if {[dict size $counts] == 0} {
    return none
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]] 0
}

set end_kinds [dict create]
set pairs     [dict create]
set hold_count 0
dict for {name inst} $placed {
  if {[lindex [dict get $cells $name] 1] ne "hold_buffer"} {
    continue
  }
  incr hold_count
  lassign [path_ends $inst] kinds units logic
  set kind [expr {[llength $kinds] ? [join $kinds +] : "none"}]
  dict incr end_kinds "$kind $logic"
  dict incr pairs "[path_start $inst] -> [majority $units]"
}

puts ""
puts "Hold buffers: $hold_count, by the pins that their paths end at (+ joins several kinds)"
puts ""
puts [format "%-28s %10s %14s %14s" "end pins" buffers "buffers only" "through logic"]
puts $rule
foreach kind [lsort -unique [lmap key [dict keys $end_kinds] {lindex $key 0}]] {
  set direct  [expr {[dict exists $end_kinds "$kind 0"] ? [dict get $end_kinds "$kind 0"] : 0}]
  set through [expr {[dict exists $end_kinds "$kind 1"] ? [dict get $end_kinds "$kind 1"] : 0}]
  puts [format "%-28s %10d %14d %14d" $kind [expr {$direct + $through}] $direct $through]
}
puts ""
puts "Most common start and end units of hold buffers"
puts ""
puts [format "%-50s %10s" "start unit -> end unit" buffers]
puts $rule
foreach {pair count} [lrange [lsort -stride 2 -index 1 -integer -decreasing \
                                [lsort -stride 2 -index 0 $pairs]] 0 19] {
  puts [format "%-50s %10d" $pair $count]
}

# ---------------------------------------------------------------------------
# Band channels
# ---------------------------------------------------------------------------

# An SRAM faces up or down by where its signal pins lie. A channel lies
# between an SRAM facing up and the nearest SRAM above it that overlaps
# it in x and faces down. The gaps of one band overlap in y. Between two
# neighbouring columns the channel keeps the height that both gaps share.
set macros {}
dict for {name inst} $placed {
  if {[lindex [dict get $cells $name] 1] ne "macro"} {
    continue
  }
  set box [$inst getBBox]
  set pin_y 0.0
  set pins  0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set pin_box [$iterm getBBox]
      set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr pins
    }
  }
  if {$pins == 0} {
    fail "SRAM $name has no signal pins"
  }
  set face [expr {$pin_y / $pins > ([$box yMin] + [$box yMax]) / 2.0 ? "up" : "down"}]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $face]
}
if {[llength $macros] != 14} {
  fail "[llength $macros] placed SRAMs in $def_file, expected 14"
}

set gaps {}
foreach lower $macros {
  lassign $lower name x0 y0 x1 y1 face
  if {$face ne "up"} {
    continue
  }
  set above {}
  foreach upper $macros {
    lassign $upper - ux0 uy0 ux1
    if {$uy0 >= $y1 && min($x1, $ux1) > max($x0, $ux0)
        && ($above eq "" || $uy0 < [lindex $above 2])} {
      set above $upper
    }
  }
  if {$above ne "" && [lindex $above 5] eq "down"} {
    lassign $above - ux0 uy0 ux1
    lappend gaps [list [expr {max($x0, $ux0)}] $y1 [expr {min($x1, $ux1)}] $uy0]
  }
}

set channels {}
foreach gap [lsort -real -index 1 $gaps] {
  lassign $gap - y0 - y1
  set joined 0
  for {set index 0} {$index < [llength $channels]} {incr index} {
    set member [lindex $channels $index 0]
    if {min($y1, [lindex $member 3]) > max($y0, [lindex $member 1])} {
      lset channels $index [concat [lindex $channels $index] [list $gap]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend channels [list $gap]
  }
}

# south band, accumulator island and north band from the bottom up, with
# three, one and three columns
set channel_names {"south band" "accumulator island" "north band"}
set columns [lmap channel $channels {llength $channel}]
if {$columns ne {3 1 3}} {
  fail "channel columns from the bottom up are {$columns}, expected {3 1 3}"
}

set channel_boxes {}
foreach channel $channels {
  set channel [lsort -integer -index 0 $channel]
  set boxes $channel
  for {set index 1} {$index < [llength $channel]} {incr index} {
    lassign [lindex $channel [expr {$index - 1}]] - left_y0 left_x1 left_y1
    lassign [lindex $channel $index] right_x0 right_y0 - right_y1
    set y0 [expr {max($left_y0, $right_y0)}]
    set y1 [expr {min($left_y1, $right_y1)}]
    if {$right_x0 > $left_x1 && $y1 > $y0} {
      lappend boxes [list $left_x1 $y0 $right_x0 $y1]
    }
  }
  lappend channel_boxes $boxes
}

proc overlap {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  set width  [expr {min($x1, $bx1) - max($x0, $bx0)}]
  set height [expr {min($y1, $by1) - max($y0, $by0)}]
  expr {$width > 0 && $height > 0 ? wide($width) * $height : 0}
}

proc channel_line {label format values} {
  set line [format "%-32s" $label]
  foreach value $values {
    append line [format " %18s" [format $format $value]]
  }
  puts $line
}

# Wrapper registers launch into or capture from an SRAM pin, with at
# most buffers between, or carry u_sram in their name.
set by_name [dict create]
dict for {name inst} $placed {
  lassign [dict get $cells $name] unit class
  if {$class eq "register" && [string match *.u_sram.* $name]} {
    dict set by_name $name 1
  }
}
set by_pin [dict create]
foreach macro $macros {
  set inst [$block findInst [lindex $macro 0]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set found {}
    if {[$iterm isInputSignal]} {
      while {[$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {![passes $driver]} {
          lappend found $driver
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    } else {
      set queue [list $net]
      while {[llength $queue]} {
        set net   [lindex $queue end]
        set queue [lreplace $queue end end]
        foreach load_pin [$net getITerms] {
          if {![$load_pin isInputSignal]} {
            continue
          }
          set load [$load_pin getInst]
          if {[passes $load]} {
            lappend queue [output_net $load]
          } else {
            lappend found $load
          }
        }
      }
    }
    foreach register $found {
      if {[lindex [cell_of $register] 1] eq "register"} {
        dict set by_pin [$register getName] 1
      }
    }
  }
}
if {[dict size $by_pin] == 0} {
  fail "no register connects to an SRAM pin"
}
set wrapper [dict merge $by_name $by_pin]

foreach index {0 1 2} {
  set cell_count($index) 0
  set cell_area($index)  0
  set others($index)     0
  set row_area($index)   0
  set box_area($index)   0
  foreach box [lindex $channel_boxes $index] {
    lassign $box x0 y0 x1 y1
    incr box_area($index) [expr {wide($x1 - $x0) * ($y1 - $y0)}]
  }
}
set by_unit  [dict create]
set by_class [dict create]
dict for {name inst} $placed {
  lassign [dict get $cells $name] unit class
  if {$class eq "macro"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach index {0 1 2} {
    foreach channel_box [lindex $channel_boxes $index] {
      lassign $channel_box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        incr cell_count($index)
        incr cell_area($index) [area_of $inst]
        dict incr by_unit  "$unit $index"
        dict incr by_class "$class $index"
        if {![dict exists $wrapper $name] && $class ni {hold_buffer repair_buffer}} {
          incr others($index)
        }
        break
      }
    }
  }
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach index {0 1 2} {
    foreach box [lindex $channel_boxes $index] {
      incr row_area($index) [overlap $box [$row_box xMin] [$row_box yMin] \
                               [$row_box xMax] [$row_box yMax]]
    }
  }
}

puts ""
puts "Band channels, each as the gaps between facing SRAM rows"
puts ""
puts [format "wrapper registers: %d, of which %d by name and %d by an SRAM pin" \
        [dict size $wrapper] [dict size $by_name] [dict size $by_pin]]
puts ""
foreach index {0 1 2} {
  set text {}
  foreach box [lindex $channel_boxes $index] {
    lassign $box x0 y0 x1 y1
    lappend text [format "(%.2f %.2f %.2f %.2f)" [expr {double($x0) / $dbu}] \
                    [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
  puts [format "%-20s %s" [lindex $channel_names $index] [join $text " "]]
}
puts ""
channel_line "" %s $channel_names
puts $rule
channel_line "channel area um2" %.1f [lmap index {0 1 2} {um2 $box_area($index)}]
channel_line "row area um2"     %.1f [lmap index {0 1 2} {um2 $row_area($index)}]
channel_line "cell area um2"    %.1f [lmap index {0 1 2} {um2 $cell_area($index)}]
foreach index {0 1 2} {
  if {$row_area($index) == 0} {
    fail "no rows inside the [lindex $channel_names $index] channel"
  }
}
channel_line "density %" %.1f \
  [lmap index {0 1 2} {expr {100.0 * $cell_area($index) / $row_area($index)}}]
channel_line "cells" %d [lmap index {0 1 2} {set cell_count($index)}]
channel_line "not wrapper, hold or repair" %d [lmap index {0 1 2} {set others($index)}]
foreach {title table} {unit by_unit class by_class} {
  puts ""
  channel_line "cells by $title" %s $channel_names
  puts $rule
  set counts [set $table]
  foreach key [lsort -unique [lmap entry [dict keys $counts] {lindex $entry 0}]] {
    channel_line $key %d [lmap index {0 1 2} {
      expr {[dict exists $counts "$key $index"] ? [dict get $counts "$key $index"] : 0}
    }]
  }
}

puts ""
puts [format "report_cells: %.1f s after reading the layout" \
        [expr {([clock milliseconds] - $start) / 1000.0}]]
puts "report_cells: done"
