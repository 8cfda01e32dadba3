# ===========================================================================
# picture_spares.tcl : spare-cell groups over the units of the block
# ===========================================================================

set layout_dir  $::env(LAYOUT_DIR)
set def_file    [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$layout_dir/pfl_linker.def"}]
set picture_dir [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : "$layout_dir/pictures"}]
set box_file    $picture_dir/spares.boxes

if {![file readable $def_file]} {
  error "picture_spares: no layout at $def_file"
}

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/cell_units.tcl
source $script_dir/../flow/spares_scheme.tcl

# ---------------------------------------------------------------------------
# Kit views and layout
# ---------------------------------------------------------------------------

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
                RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set units [cell_units::classify $block]

# ---------------------------------------------------------------------------
# Boxes
# ---------------------------------------------------------------------------

# A group is drawn as its cells' bounding box grown by group_margin on
# every side, since a single cell is smaller than a pixel.
set group_margin [expr {int(12.0 * $dbu)}]

file mkdir $picture_dir
set out [open $box_file w]
set die [$block getDieArea]
puts $out "die $dbu [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

set cells  0
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set name   [$inst getName]
  set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master isBlock]} {
    puts $out "macro [string map {\\ {}} $name] $corners"
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set parsed [spare_parse $name]
  if {$parsed ne ""} {
    set group [lindex $parsed 0]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] x0 y0 x1 y1
      dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                 [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    continue
  }
  # ties and buffers that serve only spares are drawn with the top level
  lassign [dict get $units $name] unit class
  if {$class in {fill antenna}} {
    continue
  }
  if {$unit eq "spare"} {
    set unit top
  }
  puts $out "cell [string map {\\ {}} $unit] $class $corners"
  incr cells
}
dict for {group box} $groups {
  lassign $box x0 y0 x1 y1
  puts $out [format "cell spare %s %d %d %d %d" [spare_recipe_of $group] \
               [expr {$x0 - $group_margin}] [expr {$y0 - $group_margin}] \
               [expr {$x1 + $group_margin}] [expr {$y1 + $group_margin}]]
}
close $out

puts "picture_spares: $cells cells and [dict size $groups] spare groups in $box_file"
if {$cells == 0 || [dict size $groups] == 0} {
  error "picture_spares: nothing to draw from $def_file"
}
