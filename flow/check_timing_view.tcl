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
# Port timing of the netlist
# ---------------------------------------------------------------------------

# The arcs check times the same ports through the view and compares.
source [file join $flow_dir handoff_arcs.tcl]
arc_constraints
set arcs_file $handoff_dir/arcs_$corner.txt
set out [open $arcs_file w]
foreach row [arc_slacks] {
  puts $out $row
}
close $out
dict for {clock ports} $arc_inputs {
  unset_input_delay -clock $clock [get_ports $ports]
}
dict for {clock ports} $arc_outputs {
  unset_output_delay -clock $clock [get_ports $ports]
}
puts "check_timing_view: netlist timing of [llength [concat {*}[dict values $arc_inputs]]] inputs\
      and [llength [concat {*}[dict values $arc_outputs]]] outputs written to $arcs_file"

# ---------------------------------------------------------------------------
# Clock insertion delay
# ---------------------------------------------------------------------------

# The view's own constraints, with derates and the clock tree flag, give
# the arrival at every rising-edge register, midway between early and late.
# They have no driving cell, so the clock ports see an ideal edge.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The SRAMs are left out, as the helper leaves out every macro.
proc register_arrivals {clock} {
  global sram_masters
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] name] in $sram_masters} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early ne "" && $late ne ""} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  return $times
}

set insertion [open $handoff_dir/insertion_$corner.txt w]
foreach clock {clk pclk} {
  set times [register_arrivals $clock]
  if {[llength $times] == 0} {
    fail "no register arrival of $clock"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set line [format "%-5s %-5s %6d %7.3f %7.3f %7.3f %7.3f" $corner $clock [llength $times] \
              [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
              [mean_clock_arrival $clock]]
  puts $insertion $line
  puts "check_timing_view: arrival (corner clock registers min mean max helper): $line"
  if {abs($mean - [mean_clock_arrival $clock]) > 0.001} {
    fail "$clock mean arrival [format %.4f $mean] ns, the sign-off helper's [mean_clock_arrival $clock] ns"
  }
}
close $insertion

# ---------------------------------------------------------------------------
# Liberty view
# ---------------------------------------------------------------------------

# The view's own constraints tell which ports the mode holds constant.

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
