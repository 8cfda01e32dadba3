# ===========================================================================
# check_timing_view.tcl : one corner's SPEF and Liberty view read back
# ===========================================================================

source [file join [file dirname [file normalize [info script]]] handoff_setup.tcl]

set corner $::env(HANDOFF_CORNER)
set top    pfl_linker
set spef   $handoff_dir/${top}_$corner.spef
set view   $handoff_dir/${top}_$corner.lib

# nominal supply (V) and temperature (C) of each corner's standard cells
set conditions {slow {1.08 125} typ {1.2 25} fast {1.32 -40}}

set failures 0

proc fail {message} {
  global failures
  incr failures
  if {$failures <= 30} {
    puts "check_timing_view: fault: $message"
  }
}

# ---------------------------------------------------------------------------
# Parasitics on the netlist
# ---------------------------------------------------------------------------

read_physical_views
read_corner_liberty $corner
read_verilog $handoff_dir/$top.v
link_design $top

if {[catch {read_spef $spef} message]} {
  puts "FAIL timing view: $spef does not read: $message"
  exit 1
}

# A driver without parasitics is passed only when its net has no load,
# such as an SRAM's unused data output.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FAIL timing view: no annotation counts after read_spef"
  exit 1
}
if {$partial > 0} {
  fail "$partial partially unannotated drivers after read_spef"
}
set unloaded 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (.*)drivers} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$section ne "unannotated " || $name eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                   + [llength [get_ports -quiet -of_objects $net]]}]
  if {$loads > 0} {
    fail "driver $name has $loads loads and no parasitics"
  } else {
    incr unloaded
  }
}
puts "check_timing_view: $corner corner, [llength [get_nets *]] nets,\
      $unannotated drivers without parasitics, of which $unloaded drive nothing"

# ---------------------------------------------------------------------------
# Liberty view
# ---------------------------------------------------------------------------

# The view's own constraints tell which ports the mode holds constant.
read_sdc $::env(HANDOFF_SDC)

if {[catch {read_liberty $view} message]} {
  puts "FAIL timing view: $view does not read: $message"
  exit 1
}
set cell [get_lib_cells -quiet ${top}_$corner/$top]
if {[llength $cell] != 1} {
  puts "FAIL timing view: no cell $top in library ${top}_$corner"
  exit 1
}

set text [read [open $view]]
lassign [dict get $conditions $corner] voltage temperature
if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> view_voltage]
    || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> view_temperature]
    || $view_voltage != $voltage || $view_temperature != $temperature} {
  fail "view is not at $voltage V and $temperature C"
}

set arcs 0
set ends [dict create]
foreach arc_set [$cell timing_arc_sets] {
  incr arcs
  foreach end [list [$arc_set from] [$arc_set to]] {
    if {$end ne "NULL"} {
      dict set ends [$end name] 1
    }
  }
}

# A port without arcs is passed only when the mode holds it constant or
# when nothing inside the block reads it.
proc unread {pin} {
  set net [get_nets -quiet -of_objects $pin]
  expr {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] == 0}
}

set timed 0
set held {}
set unread {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin  [sta::get_port_pin $port]
  set view_pin [get_lib_pins -quiet ${top}_$corner/$top/$name]
  if {[llength $view_pin] == 0} {
    fail "port $name is not in the view"
    continue
  }
  if {[get_property $view_pin direction] ne [get_property $port direction]} {
    fail "port $name is [get_property $view_pin direction] in the view"
  }
  if {[dict exists $ends $name]} {
    incr timed
  } elseif {[sta::pin_case_logic_value $pin] in {0 1}} {
    lappend held $name
  } elseif {[get_property $port direction] eq "input" && [unread $pin]} {
    lappend unread $name
  } else {
    fail "port $name has no arc"
  }
}
puts "check_timing_view: $arcs arc sets, [llength [get_ports *]] ports, $timed with arcs"
puts "check_timing_view: held by the mode: $held"
puts "check_timing_view: read by nothing: $unread"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$failures > 0} {
  puts "FAIL timing view: $failures faults in the $corner corner"
  exit 1
}
puts "PASS timing view: $view and $spef read back at the $corner corner"
