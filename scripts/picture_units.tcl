# ===========================================================================
# picture_units.tcl : cell and macro boxes of the routed block by unit
# ===========================================================================

set layout_dir  $::env(LAYOUT_DIR)
set def_file    [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$layout_dir/pfl_linker.def"}]
set picture_dir [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : "$layout_dir/pictures"}]
set box_file    $picture_dir/units.boxes

if {![file readable $def_file]} {
  error "picture_units: no layout at $def_file"
}

source [file join [file dirname [file normalize [info script]]] cell_units.tcl]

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
set units [cell_units::classify $block]
puts "picture_units: [dict size $units] instances classified"

# ---------------------------------------------------------------------------
# Boxes
# ---------------------------------------------------------------------------

# Fill, tap and antenna cells are left out. They carry no function and
# would paint every gap grey.
file mkdir $picture_dir
set out [open $box_file w]
set die [$block getDieArea]
puts $out "die [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

set cells  0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set name   [$inst getName]
  set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master isBlock]} {
    puts $out "macro [string map {\\ {}} $name] $corners"
    incr macros
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {![dict exists $units $name]} {
    error "picture_units: no unit for $name"
  }
  lassign [dict get $units $name] unit class
  puts $out "cell [string map {\\ {}} $unit] $class $corners"
  incr cells
}
close $out

puts "picture_units: $cells cells and $macros macros in $box_file"
if {$cells == 0 || $macros == 0} {
  error "picture_units: nothing to draw from $def_file"
}
