# ===========================================================================
# picture_trunks.tcl : routed clock-trunk wires by layer
# ===========================================================================

set layout_dir  $::env(LAYOUT_DIR)
set def_file    [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$layout_dir/pfl_linker.def"}]
set list_file   [expr {[info exists ::env(PICTURE_TRUNKS)] ? $::env(PICTURE_TRUNKS) : "$layout_dir/clock_trunks.txt"}]
set picture_dir [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : "$layout_dir/pictures"}]

foreach input [list $def_file $list_file] {
  if {![file readable $input]} {
    error "picture_trunks: no input at $input"
  }
}

set source [open $list_file]
set trunks [lsearch -all -inline -not -exact [split [read $source] \n] {}]
close $source
if {[llength $trunks] == 0} {
  error "picture_trunks: no trunk nets in $list_file"
}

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

# ---------------------------------------------------------------------------
# Trunk nets
# ---------------------------------------------------------------------------

# Only the focused nets are drawn, so every other wire drops out.
set block   [ord::get_db_block]
set missing {}
set routed  0
foreach name $trunks {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend missing $name
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
  gui::focus_net $net
}
if {[llength $missing]} {
  error "picture_trunks: [llength $missing] trunk nets not in $def_file, such as [lindex $missing 0]"
}
puts "picture_trunks: [llength $trunks] trunk nets, $routed with wires"
if {$routed == 0} {
  error "picture_trunks: no trunk net is routed in $def_file"
}

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

set layer_colours {
  Metal2 #4a8cff
  Metal3 #ff3030
  Metal4 #30d050
  Metal5 #ffb000
}

gui::set_display_controls "*" visible false
foreach control {"Nets/*" "Shape Types/Routing/*" "Instances/Macro" "Misc/Labels"} {
  gui::set_display_controls $control visible true
}
gui::set_display_controls "Misc/Background" color white
foreach {layer colour} $layer_colours {
  gui::set_display_controls "Layers/$layer" visible true
  gui::set_display_controls "Layers/$layer" color $colour
}

# legend right of the die
set die    [$block getDieArea]
set dbu    [$block getDbUnitsPerMicron]
set right  [expr {double([$die xMax]) / $dbu}]
set top    [expr {double([$die yMax]) / $dbu}]
add_label -position [list [expr {$right + 60}] [expr {$top - 60}]] \
  -anchor "left center" -color black -size 14 "[llength $trunks] trunk nets"
set row    1
foreach {layer colour} $layer_colours {
  add_label -position [list [expr {$right + 60}] [expr {$top - 60 - 90 * $row}]] \
    -anchor "left center" -color $colour -size 14 $layer
  incr row
}

file mkdir $picture_dir
set png_file $picture_dir/trunks.png
file delete $png_file
save_image -width 900 -area [list -20 -20 [expr {$right + 600}] [expr {$top + 20}]] $png_file
if {![file exists $png_file]} {
  error "picture_trunks: no picture written to $png_file"
}
puts "picture_trunks: $png_file"
