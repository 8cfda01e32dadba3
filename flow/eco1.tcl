# ===========================================================================
# eco1.tcl : ECO 1 on the spare cells of release 1.2
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]

# The release 1.2 database as make builds it, read from its own folder
set layout_dir $::env(ECO1_BASE_DIR)
load_corners $top
set layout_dir $::env(LAYOUT_DIR)
load_tree_timing

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

# The edit list names new nets and the pins that move onto them or onto
# existing nets. Every net that gains or loses a pin is routed again.
set touched   [dict create]
set new_nets  {}
set connected 0

proc eco1_net {name} {
  global block new_nets touched
  if {[$block findNet $name] ne "NULL"} {
    error "eco1: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  lappend new_nets $name
  dict set touched $name $net
}

proc eco1_connect {inst_name pin_name net_name} {
  global block touched connected
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco1: instance $inst_name is not in the design"
  }
  set iterm [$inst findITerm $pin_name]
  set net   [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "eco1: pin $inst_name/$pin_name or net $net_name is not in the design"
  }
  # Spare cells and their tie nets are kept from the repairs by
  # dont_touch, which is lifted for the edit and set again after it.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  dict set touched $net_name $net
  incr connected
}

source $::env(ECO1_EDITS)

# Tie nets left without a load keep their tie cell, which belongs to the
# base layers, and lose their wire.
set emptied {}
dict for {name net} $touched {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    lappend emptied $name
  }
}
puts "eco1: $connected pins connected, [llength $new_nets] new nets,\
      [dict size $touched] nets to route, [llength $emptied] of them left without a load"

set touched_file [open $layout_dir/eco1_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# The route stage's layers and capacity. Eight threads, whatever the stage
# setting, so that the route repeats.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.0
set_thread_count 8

global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $layout_dir/eco1_global.congestion.rpt

write_db $layout_dir/eco1_global.odb
if {[info exists ::env(ECO1_STOP)] && $::env(ECO1_STOP) eq "global"} {
  puts "eco1: stopped after the global route"
  exit
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# The changed nets go first. Antennas are repaired by routing alone, as a
# diode would be a new cell in the base layers.
set route_nets [lsort [dict keys $touched]]
route_nets_first $route_nets $layout_dir/eco1_detail.drc.rpt

check_antennas -report_file $layout_dir/eco1_antennas.rpt
check_routed $layout_dir/eco1_detail.drc.rpt

save_stage eco1_detail
