# ===========================================================================
# report_reserved_tracks.tcl : block wire on the reserved Metal5 tracks
# ===========================================================================

# Reserved tracks are taken from the DEF's TRACKS statement of Metal5 in
# its routing direction, numbered from 0 at the die's first track. Track n
# is reserved when n mod 64 is below 16. A track's band is its centre line
# plus and minus half the layer's default width, so a group's band runs
# from half a width below its first track to half a width above its last.
#
# A shape is on reserved tracks when its extent across the tracks overlaps
# a group's band by more than zero. A shape that only touches a band edge
# is clear. Every Metal5 shape of every net counts: regular wiring
# (segments with width and end extension, patches, and the Metal5 pads of
# vias), special wiring (straps and via pads), block pins, instance pins
# and fill.

set layout_dir $::env(LAYOUT_DIR)
set def_file   [expr {[info exists ::env(REPORT_DEF)] ? $::env(REPORT_DEF) : "$layout_dir/6_final.def"}]

set layer_name   Metal5
set group_period 64
set group_size   16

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
set layer [$tech findLayer $layer_name]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ---------------------------------------------------------------------------
# Reserved groups
# ---------------------------------------------------------------------------

set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL"} {
  fail "no $layer_name tracks in $def_file"
}
set tracks [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
if {[llength $tracks] < 2} {
  fail "no $layer_name tracks in $def_file"
}
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set half  [expr {[$layer getWidth] / 2}]

set bands {}
for {set first 0} {$first < [llength $tracks]} {incr first $group_period} {
  set last [expr {min($first + $group_size, [llength $tracks]) - 1}]
  lappend bands [list [expr {[lindex $tracks $first] - $half}] [expr {[lindex $tracks $last] + $half}]]
}

# ---------------------------------------------------------------------------
# Overlap count
# ---------------------------------------------------------------------------

set kinds {signal patch via special special_via block_pin instance_pin fill}
foreach kind $kinds {
  set shapes($kind)  0
  set hits($kind)    0
  set length($kind)  0
}
set offenders {}

proc check {kind net x0 y0 x1 y1} {
  global bands horizontal shapes hits length offenders group_period
  incr shapes($kind)
  if {$horizontal} {
    set low $y0
    set high $y1
    set run [expr {$x1 - $x0}]
  } else {
    set low $x0
    set high $x1
    set run [expr {$y1 - $y0}]
  }
  foreach band $bands {
    lassign $band band_low band_high
    if {$low < $band_high && $high > $band_low} {
      incr hits($kind)
      incr length($kind) $run
      if {[llength $offenders] < 20} {
        lappend offenders [format "%s %s (%.3f %.3f) (%.3f %.3f)" $kind $net \
                             [um $x0] [um $y0] [um $x1] [um $y1]]
      }
      return
    }
  }
}

proc via_boxes {name} {
  global tech block layer_name via_cache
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
  set layers {}
  foreach box [$via getBoxes] {
    set box_layer [$box getTechLayer]
    if {[$box_layer getType] eq "ROUTING"} {
      lappend layers [$box_layer getName]
      if {[$box_layer getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set via_cache($name) [list [lsort -unique $layers] $boxes]
  return $via_cache($name)
}

# special wiring
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        lassign [via_boxes [$via getName]] layers boxes
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          check special_via [$net getName] [expr {$x + $x0}] [expr {$y + $y0}] \
            [expr {$x + $x1}] [expr {$y + $y1}]
        }
      } elseif {[$sbox getTechLayer] eq $layer} {
        check special [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}

# block pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        check block_pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Instance pins on Metal5 are taken at the bounding box of the whole pin,
# which can only overstate them. No cell or macro of the kit has one.
set masters {}
foreach library [[ord::get_db] getLibs] {
  lappend masters {*}[$library getMasters]
}
foreach master $masters {
  set pins {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          lappend pins [$mterm getName]
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    foreach pin [lsort -unique $pins] {
      set iterm [$inst findITerm $pin]
      set box [$iterm getBBox]
      set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
      check instance_pin $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $layer} {
    set box [$fill getRect]
    check fill - [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# ---------------------------------------------------------------------------
# Regular wiring from the DEF
# ---------------------------------------------------------------------------

# Regular wiring is read from the DEF text, because the database's Tcl
# interface cannot return the extent of a RECT patch. Only statements that
# name the layer or a via with a pad on it are taken apart.
set metal5_vias {}
foreach via [concat [$tech getVias] [$block getVias]] {
  lassign [via_boxes [$via getName]] layers boxes
  if {[llength $boxes] > 0} {
    lappend metal5_vias [$via getName]
  }
}
set names {}
foreach name [concat $layer_name $metal5_vias] {
  lappend names [regsub -all {[][\\.^$*+?(){}|]} $name {\\&}]
}
set pattern "(^|\\s)([join $names |])(\\s|$)"

set widths [dict create]
foreach rule [$block getNonDefaultRules] {
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule ne "NULL"} {
    dict set widths [$rule getName] [$layer_rule getWidth]
  }
}

proc net_wiring {name rule text} {
  global tech layer layer_name widths
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) " ; " ; "} $text]]
  set routing 0
  set on_layer 0
  set count [llength $tokens]
  set segments 0
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    if {$token eq "+"} {
      incr i
      set routing [expr {[lindex $tokens $i] in {ROUTED FIXED COVER NOSHIELD}}]
      if {$routing} {
        incr i
        set current [lindex $tokens $i]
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
        set current [lindex $tokens $i]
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
        set before [lindex $tokens [expr {$i - 1}]]
        set i $close
        set width [expr {!$taper && [dict exists $widths $rule] ? [dict get $widths $rule] : [$layer getWidth]}]
        if {$before eq "RECT"} {
          if {$current eq $layer_name} {
            lassign $last x y
            lassign $values dx0 dy0 dx1 dy1
            check patch $name [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
              [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]
          }
          continue
        }
        if {$before eq "VIRTUAL"} {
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
          incr segments
        }
        if {[llength $last] == 3 && $current eq $layer_name} {
          lassign $last x_last y_last extension_last
          set half [expr {$width / 2}]
          if {$x == $x_last} {
            check signal $name [expr {$x - $half}] \
              [expr {min($y, $y_last) - ($y < $y_last ? $extension : $extension_last)}] \
              [expr {$x + $half}] \
              [expr {max($y, $y_last) + ($y < $y_last ? $extension_last : $extension)}]
          } else {
            check signal $name \
              [expr {min($x, $x_last) - ($x < $x_last ? $extension : $extension_last)}] \
              [expr {$y - $half}] \
              [expr {max($x, $x_last) + ($x < $x_last ? $extension_last : $extension)}] \
              [expr {$y + $half}]
          }
        }
        set last [list $x $y $extension]
      }
      RECT - VIRTUAL - N - S - E - W - FN - FS - FE - FW {
      }
      default {
        lassign $last x y
        lassign [via_boxes $token] layers boxes
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          check via $name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        }
        set current [lindex [lsearch -all -inline -not -exact $layers $current] 0]
        set last [list $x $y [expr {[[$tech findLayer $current] getWidth] / 2}]]
      }
    }
  }
  return $segments
}

# Statements that never reach the layer are only counted, so that a DEF
# without routing fails.
set routed_nets 0
set def [open $def_file]
set in_nets 0
set text ""
while {[gets $def line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^NETS\s} $line]} {
      set in_nets 1
    }
    continue
  }
  if {[regexp {^\s*-\s} $line] || [regexp {^END NETS} $line]} {
    if {[regexp {\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\s} $text]} {
      incr routed_nets
      if {[regexp $pattern $text]} {
        regexp {^\s*-\s+(\S+)} $text -> name
        set rule ""
        regexp {NONDEFAULTRULE\s+(\S+)} $text -> rule
        net_wiring $name $rule $text
      }
    }
    set text ""
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  append text " " $line
}
close $def

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set total_shapes 0
set total_hits   0
foreach kind $kinds {
  incr total_shapes $shapes($kind)
  incr total_hits $hits($kind)
}

puts "reserved tracks: $def_file"
puts [format "%s tracks: %d from %.3f um, pitch %.3f um, %d groups of %d every %d,\
              band half width %.3f um" $layer_name [llength $tracks] [um [lindex $tracks 0]] \
        [um $pitch] [llength $bands] $group_size $group_period [um $half]]
puts "routed nets: $routed_nets"
puts ""
puts [format "%-14s %12s %12s %14s" shape "on $layer_name" "on reserved" "reserved um"]
foreach kind $kinds {
  puts [format "%-14s %12d %12d %14.2f" $kind $shapes($kind) $hits($kind) [um $length($kind)]]
}
puts [format "%-14s %12d %12d" total $total_shapes $total_hits]
puts ""
foreach item $offenders {
  puts "  on reserved: $item"
}

if {$routed_nets == 0} {
  fail "no routed nets in $def_file"
}
if {$total_hits > 0} {
  fail "reserved tracks: $total_hits $layer_name shapes on reserved groups"
}
puts "PASS reserved tracks: no $layer_name shape on the [llength $bands] reserved groups"
