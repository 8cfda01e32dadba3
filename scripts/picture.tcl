# ===========================================================================
# picture.tcl : layout picture of the placed design
# ===========================================================================

set layout_dir $::env(LAYOUT_DIR)
set def_file   [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$layout_dir/4_place.def"}]
set png_file   [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$layout_dir/placed.png"}]

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef [glob $kit_dir/sg13g2_sram/lef/RM_IHPSG13_*_bist.lef] {
  read_lef $lef
}
read_def $def_file

# cell and macro outlines, placement blockages and pins; the wiring layers
# would hide the cells
set options {}
foreach {control visible} {
  Layers/*                 false
  Tracks/*                 false
  Instances/*              true
  Blockages/*              false
  Blockages/Placement      true
} {
  lappend options -display_option [list $control $visible]
}

save_image -width 1600 {*}$options $png_file
puts "picture: $png_file"
