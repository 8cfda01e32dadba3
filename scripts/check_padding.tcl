# ===========================================================================
# check_padding.tcl : placement padding on the final layout
# ===========================================================================

set layout_dir $::env(LAYOUT_DIR)
set def_file   [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$layout_dir/pfl_linker.def"}]

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
                RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $def_file

set block [ord::get_db_block]

# Fill, decap and tap cells only take up sites that the rule leaves free,
# so they are not neighbours.
proc is_filler {master} {
  return [expr {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
                || [regexp {^sg13g2_(fill|decap)_} [$master getName]]}]
}

proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# ---------------------------------------------------------------------------
# Neighbours by row
# ---------------------------------------------------------------------------

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows    [dict create]
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  if {[is_filler $master]} {
    incr fillers
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x [expr {$x + [$master getWidth]}] \
                         [expr {[signal_pins $master] >= 5}] [$inst getName]]
}

set padded  0
set crowded {}
dict for {y row} $rows {
  set row [lsort -integer -index 0 $row]
  set count [llength $row]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $row $i] x0 x1 wide name
    if {!$wide} {
      continue
    }
    incr padded
    if {$i > 0 && $x0 - [lindex $row [expr {$i - 1}] 1] < $site_width} {
      lappend crowded $name
    } elseif {$i < $count - 1 && [lindex $row [expr {$i + 1}] 0] - $x1 < $site_width} {
      lappend crowded $name
    }
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

set detail "$padded cells with five or more signal pins, [llength $crowded] without a free site on each\
  side, $fillers fill, decap and tap cells left out ([file tail $def_file]) [lrange $crowded 0 3]"
if {$padded > 0 && [llength $crowded] == 0} {
  puts "PASS padding: $detail"
} else {
  puts "FAIL padding: $detail"
  exit 1
}
