# ===========================================================================
# report_detours.tcl : late ends, their nets and the macro gaps
# ===========================================================================

# 6_1_global keeps the global routes only as guides, which are a gcell
# wider than the routes and read setup 0.26 ns worse in r12, so the global
# pass reruns the route stage to its repairs from 5_cts in LAYOUT_DIR.

set script_dir [file dirname [file normalize [info script]]]
set detour_dir $::env(DETOUR_DIR)
set pass       [expr {[info exists ::env(DETOUR_PASS)] ? $::env(DETOUR_PASS) : "global"}]
file mkdir $detour_dir

proc write_text {name text} {
  global detour_dir
  set out [open $detour_dir/$name w]
  puts -nonewline $out $text
  close $out
}

proc read_lines {name} {
  global detour_dir
  set in [open $detour_dir/$name]
  set lines [split [string trim [read $in]] \n]
  close $in
  return $lines
}

# ---------------------------------------------------------------------------
# Detailed routes
# ---------------------------------------------------------------------------

if {$pass eq "detail"} {
  source [file join $script_dir .. flow corners.tcl]
  load_corners 6_2_detail
  load_tree_timing
  set nets [read_lines nets.txt]

  with_output_to_variable lengths {
    report_wire_length -net [get_nets $nets] -detailed_route -verbose
  }
  write_text detail_lengths.txt $lengths

  with_lef_resistance {
    extract_exact $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  }
  write_spef $detour_dir/detail.spef
  exit
}

# ---------------------------------------------------------------------------
# Global route and its repairs
# ---------------------------------------------------------------------------

# The route stage exits where ROUTE_STOP is global. That exit is turned
# into an error here, so that the session goes on to the tables.
proc global_pass {} {
  global script_dir
  set ::env(ROUTE_STOP) global
  rename ::exit ::route_exit
  proc ::exit {args} {error route_stop}
  set failed [catch {uplevel #0 [list source [file join $script_dir .. flow route.tcl]]} message]
  rename ::exit {}
  rename ::route_exit ::exit
  if {!$failed} {
    error "report_detours: the route stage did not stop after global route"
  }
  if {$message ne "route_stop"} {
    error $message
  }
}

global_pass

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]

file copy -force $layout_dir/6_1_global.summary $detour_dir/summary.txt

# ---------------------------------------------------------------------------
# Late ends
# ---------------------------------------------------------------------------

with_output_to_variable paths {
  report_checks -path_delay max -scene slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {cap slew fanout input_pins nets} -digits 3
}
write_text paths.txt $paths

# Routes, placement and the floorplan's shapes, for the tables
write_guides $detour_dir/global.guide

set out [open $detour_dir/shapes.txt w]
set die  [$block getDieArea]
set core [$block getCoreArea]
puts $out "dbu $dbu"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  puts $out "tracks $name [$layer getDirection] [lindex $positions 0]\
             [expr {[lindex $positions 1] - [lindex $positions 0]}] [llength $positions]"
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $out "obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      puts $out "strap [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
    }
  }
}
foreach inst [$block getInsts] {
  set box    [$inst getBBox]
  set master [$inst getMaster]
  set kind   [expr {[$master isBlock] ? "macro" : "cell"}]
  puts $out "$kind [string map {\\ {}} [$inst getName]] [$master getName]\
             [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$net getTermBBox]
  puts $out "net [string map {\\ {}} [$net getName]] [llength [$net getITerms]]\
             [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out

# ---------------------------------------------------------------------------
# Nets of the late ends and the detours
# ---------------------------------------------------------------------------

exec python3 $script_dir/report_detours.py select $detour_dir

set nets [read_lines nets.txt]
with_output_to_variable lengths {
  report_wire_length -net [get_nets $nets] -global_route -verbose
}
write_text global_lengths.txt $lengths

estimate_parasitics -global_routing -spef_file $detour_dir/global.spef
