# ===========================================================================
# trunks.tcl : reroute of trunk wiring below Metal4
# ===========================================================================

source [file join [file dirname [info script]] layout_setup.tcl]

load_stage 6_2_eco

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.0

# Eight threads, whatever the stage setting, so that the route repeats.
set_thread_count 8

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------

# The trunk report writes every shape of trunk wiring below Metal4 that is
# not pin access. Each round closes those wires on Metal3 to the router
# with obstructions and routes their nets again, so that the router must
# take another way: a via stack at the pin, or a run on Metal4 and Metal5.
# Via pads are left open, since closing them closed pins. The obstructions
# cover the net's own wire, so no other net's wire lies under one, and they
# stay until the last round, so that no net returns to a way that was
# closed before. A last route without them clears what they left. In the
# release 2.2 layout the clock tree of the formatter's queues at the east
# edge needed eight rounds: six left three groups of 4 to 5 um on Metal2
# and Metal3 at clock buffers' inputs (run pl55), the seventh four, and
# the eighth none (run pl57).
set report_script [file join [file dirname $flow_dir] scripts report_clock_trunks.tcl]
set max_rounds    12
set closed_layers {Metal3}
set obstructions  {}
set round_def     $layout_dir/6_3_trunks.round.def

# Writes the design and runs the trunk report on it, and returns its
# verdict line.
proc trunk_report {tag} {
  global layout_dir round_def report_script
  write_def $round_def
  set ::env(REPORT_DEF)      $round_def
  set ::env(REPORT_OFF_RULE) $layout_dir/6_3_trunks.$tag.txt
  set log_file $layout_dir/6_3_trunks.$tag.log
  catch {exec $::env(REPORT_TOOL) -exit $report_script >& $log_file}
  set channel [open $log_file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^(PASS|FAIL) clock trunks:.*$} $text verdict]} {
    error "trunks: the trunk report did not finish, see $log_file"
  }
  puts "trunks: $tag: $verdict"
  return $verdict
}

for {set round 1} {$round <= $max_rounds} {incr round} {
  set shape_file $layout_dir/6_3_trunks.round$round.txt
  if {[string match PASS* [trunk_report round$round]]} {
    break
  }

  set nets [dict create]
  set channel [open $shape_file]
  while {[gets $channel line] >= 0} {
    lassign $line name layer_name kind x0 y0 x1 y1
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "trunks: net $name of the report is not in the design"
    }
    dict set nets $name $net
    if {$layer_name ni $closed_layers || $kind eq "via"} {
      continue
    }
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
                            [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  }
  close $channel
  if {[dict size $nets] == 0} {
    error "trunks: the report failed but listed no shapes in $shape_file"
  }
  puts "trunks: round $round: [dict size $nets] nets routed again,\
        [llength $obstructions] obstructions"

  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  route_nets_first [dict keys $nets] $layout_dir/6_3_trunks.drc.rpt
}

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
detailed_route -output_drc $layout_dir/6_3_trunks.drc.rpt -verbose 1
trunk_report final
file delete $round_def

check_antennas
check_routed $layout_dir/6_3_trunks.drc.rpt

save_stage 6_3_trunks
